# sign-off of every level, from a clean checkout to GDS
# Each level's run gets its own folder, since a run empties it. The top's
# make rebuilds the partitions first through their views.
SIGNOFF_RUNS = ingress crossbar eider_xbar eider_xbar_eco

signoff-ingress: FORCE
	@$(MAKE) --no-print-directory gds-ingress abstract-ingress
	signoff run signoff/ingress.toml --out build/signoff/ingress

signoff-crossbar: FORCE
	@$(MAKE) --no-print-directory gds-crossbar abstract-crossbar
	signoff run signoff/crossbar.toml --out build/signoff/crossbar

signoff-eider_xbar: FORCE
	@$(MAKE) --no-print-directory gds-eider_xbar
	signoff run signoff/eider_xbar.toml --out build/signoff/eider_xbar-base

signoff-eider_xbar_eco: FORCE
	@$(MAKE) --no-print-directory gds-eider_xbar_eco
	signoff run signoff/eider_xbar.toml -D variant=eco --out build/signoff/eider_xbar-eco

# The project's own measurements run after the levels are built.
signoff: FORCE
	@$(MAKE) --no-print-directory $(addprefix signoff-,$(SIGNOFF_RUNS))
	@$(MAKE) --no-print-directory own-checks utilization partition-sources
	@$(MAKE) --no-print-directory scan-flush-ingress scan-flush-crossbar scan-flush-eider_xbar \
	  scan-flush-eider_xbar_eco
	@git diff --exit-code signoff/*.sources.toml \
	  || { echo "partition feed points changed: commit signoff/*.sources.toml"; exit 1; }

# hand-off views
# GDS, LEF, Liberty at each corner, netlist, parasitics and constraints of
# every level and of the ECO revision, with the ECO's script and RTL patch,
# collected in one folder.
HANDOFF_DIR = build/handoff

handoff: FORCE
	@$(MAKE) --no-print-directory gds-eider_xbar gds-eider_xbar_eco abstract-ingress abstract-crossbar
	@rm -rf $(HANDOFF_DIR)
	@for level in ingress crossbar eider_xbar eider_xbar_eco; do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp build/$$level/final.gds build/$$level/7_final.v build/$$level/7_final*.spef \
	    constraints/$${level%_eco}.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	@cp eco/allocator_priority.patch flow/eider_xbar_eco/eco.tcl $(HANDOFF_DIR)/eider_xbar_eco/
	@for level in ingress crossbar; do \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib \
	    $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	@ls -R $(HANDOFF_DIR)

.PHONY: signoff handoff $(addprefix signoff-,$(SIGNOFF_RUNS))

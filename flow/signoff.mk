# sign-off of every level, from a clean checkout to GDS
# Each level's run gets its own folder, since a run empties it. Levels are
# built side by side where their inputs allow: both partitions at once, the
# top beside the partitions' sign-off runs, and the ECO beside the top's.
# Stage thread counts stay as each level pins them, so that a run repeats, and
# each level's own make runs one stage at a time, since its goals share stages.
# Both speed grades sign off the same layout, so each level is built once
# and judged under both configurations.
SIGNOFF_RUNS = ingress crossbar eider_xbar eider_xbar_eco eider_xbar_metal \
               ingress_1ghz crossbar_1ghz eider_xbar_1ghz eider_xbar_1ghz_eco eider_xbar_1ghz_metal
SIGNOFF_FLAGS ?= --record
# A top-level run takes up to 11 GB: four at once ended one of them by the
# machine's memory (48 GB) in run C10, so the ECO revisions' four runs go
# two at a time, after the partitions, the base top and both revisions are
# built.
SIGNOFF_RUNS_FIRST = ingress crossbar eider_xbar ingress_1ghz crossbar_1ghz eider_xbar_1ghz
SIGNOFF_RUNS_ECO = eider_xbar_metal eider_xbar_1ghz_metal eider_xbar_eco eider_xbar_1ghz_eco
SIGNOFF_CORES_ingress ?= 3
SIGNOFF_CORES_crossbar ?= 4
SIGNOFF_CORES_eider_xbar ?= 5
SIGNOFF_CORES_eider_xbar_eco ?= 5
SIGNOFF_CORES_ingress_1ghz ?= 3
SIGNOFF_CORES_crossbar_1ghz ?= 4
SIGNOFF_CORES_eider_xbar_1ghz ?= 5
SIGNOFF_CORES_eider_xbar_1ghz_eco ?= 5
SIGNOFF_CORES_eider_xbar_metal ?= 5
SIGNOFF_CORES_eider_xbar_1ghz_metal ?= 5
SIGNOFF_OUT_ingress = build/signoff/ingress
SIGNOFF_OUT_crossbar = build/signoff/crossbar
SIGNOFF_OUT_eider_xbar = build/signoff/eider_xbar-base
SIGNOFF_OUT_eider_xbar_eco = build/signoff/eider_xbar-eco
SIGNOFF_OUT_ingress_1ghz = build/signoff/ingress_1ghz
SIGNOFF_OUT_crossbar_1ghz = build/signoff/crossbar_1ghz
SIGNOFF_OUT_eider_xbar_1ghz = build/signoff/eider_xbar_1ghz-base
SIGNOFF_OUT_eider_xbar_1ghz_eco = build/signoff/eider_xbar_1ghz-eco
SIGNOFF_OUT_eider_xbar_metal = build/signoff/eider_xbar-metal
SIGNOFF_OUT_eider_xbar_1ghz_metal = build/signoff/eider_xbar_1ghz-metal
SIGNOFF_ARGS_eider_xbar_eco = -D variant=eco
SIGNOFF_ARGS_eider_xbar_1ghz_eco = -D variant=eco
SIGNOFF_ARGS_eider_xbar_metal = -D variant=metal
SIGNOFF_ARGS_eider_xbar_1ghz_metal = -D variant=metal
SIGNOFF_LOG = build/signoff/times.log

define stamp_time
	@mkdir -p $(dir $(SIGNOFF_LOG)); echo "$(1) $$(date -u '+%F %T')" | tee -a $(SIGNOFF_LOG)
endef

build-ingress build-crossbar: FORCE
	$(call stamp_time,$@ start)
	@$(MAKE) --no-print-directory -j 1 gds-$(@:build-%=%) abstract-$(@:build-%=%)
	$(call stamp_time,$@ end)

build-eider_xbar: build-ingress build-crossbar
	$(call stamp_time,$@ start)
	@$(MAKE) --no-print-directory -j 1 gds-eider_xbar
	$(call stamp_time,$@ end)

# The two ECO revisions share the patched RTL's copy under build/eco, whose
# stamp is not written safely by two makes at once, so they are built in turn.
build-eider_xbar_eco: build-eider_xbar build-eider_xbar_metal
	$(call stamp_time,$@ start)
	@$(MAKE) --no-print-directory -j 1 gds-eider_xbar_eco
	$(call stamp_time,$@ end)

build-eider_xbar_metal: build-eider_xbar
	$(call stamp_time,$@ start)
	@$(MAKE) --no-print-directory -j 1 gds-eider_xbar_metal
	$(call stamp_time,$@ end)

signoff-ingress signoff-ingress_1ghz: build-ingress
signoff-crossbar signoff-crossbar_1ghz: build-crossbar
signoff-eider_xbar signoff-eider_xbar_1ghz: build-eider_xbar
signoff-eider_xbar_eco signoff-eider_xbar_1ghz_eco: build-eider_xbar_eco
signoff-eider_xbar_metal signoff-eider_xbar_1ghz_metal: build-eider_xbar_metal

$(addprefix signoff-,$(SIGNOFF_RUNS)): signoff-%:
	$(call stamp_time,$@ start)
	signoff run signoff/$(subst _metal,,$(subst _eco,,$*)).toml $(SIGNOFF_ARGS_$*) -j $(SIGNOFF_CORES_$*) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT_$*) > build/signoff/$*.log 2>&1; \
	status=$$?; tail -n 40 build/signoff/$*.log; exit $$status
	$(call stamp_time,$@ end)

# The project's own measurements run after the levels are built, and every
# part runs even when an earlier one fails.
signoff: FORCE
	@rm -f $(SIGNOFF_LOG)
	$(call stamp_time,signoff start)
	@failed=0; \
	$(MAKE) --no-print-directory -k -j 5 $(addprefix signoff-,$(SIGNOFF_RUNS_FIRST)) build-eider_xbar_eco || failed=1; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-,$(SIGNOFF_RUNS_ECO)) || failed=1; \
	for check in own-checks ir-nodes "utilization" partition-sources \
	    check-floorplan-ingress check-floorplan-crossbar check-floorplan-eider_xbar \
	    scan-flush-ingress scan-flush-crossbar scan-flush-eider_xbar scan-flush-eider_xbar_eco \
	    scan-flush-eider_xbar_metal; do \
	  eval $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; failed=1; }; \
	done; \
	git diff --exit-code signoff/*.sources.toml \
	  || { echo "partition feed points changed: commit signoff/*.sources.toml"; failed=1; }; \
	echo "signoff end $$(date -u '+%F %T')" | tee -a $(SIGNOFF_LOG); \
	exit $$failed

# hand-off views
# GDS, LEF, Liberty at each corner, netlist and parasitics of every level and
# of both ECO revisions (all-layer and metal-only, with the metal-only one's
# changed masks and spares used and left), standalone SDC of each at both grades, the slice's own
# views and reports, and the ECO's script and RTL patch, collected in one
# folder. It reads the levels and sign-off runs that make signoff left, after
# bringing the levels up to date, which on that build rebuilds nothing.
# make handoff-files skips that step and takes the levels as they stand.
HANDOFF_DIR = build/handoff

handoff: FORCE
	@$(MAKE) --no-print-directory -j 1 gds-eider_xbar gds-eider_xbar_eco gds-eider_xbar_metal abstract-ingress abstract-crossbar
	@$(MAKE) --no-print-directory handoff-files

# Both grades share one layout, and the Liberty written under either grade's
# constraints differs only by rounding ("eider-xbar integration notes",
# section Views), so the LEF, Liberty and pin order are handed off once and
# the SDC and reports for each grade.
# The views with their checks, the SDC with its check and the reports read
# nothing of each other, so the three run side by side, each in its own
# order, with each chain's output kept together; every part runs even when
# an earlier one of its chain fails.
HANDOFF_CHAIN_views = handoff-views handoff-views-check pin-order release-pins
HANDOFF_CHAIN_sdc = handoff-sdc handoff-sdc-check
HANDOFF_CHAIN_reports = handoff-reports

handoff-files: FORCE
	@$(MAKE) --no-print-directory -k -j 3 -O handoff-chain-views handoff-chain-sdc handoff-chain-reports
	@rm -rf $(HANDOFF_DIR)
	@for level in ingress crossbar eider_xbar eider_xbar_eco eider_xbar_metal; do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp build/$$level/final.gds build/$$level/7_final.v build/$$level/7_final*.spef $(HANDOFF_DIR)/$$level/ || exit 1; \
	  design=$${level%_eco}; design=$${design%_metal}; \
	  for grade in "" _1ghz; do \
	    for mode in $(HANDOFF_MODES); do \
	      for corner in $(HANDOFF_CORNERS); do \
	        cp $(HANDOFF_VIEWS_DIR)/$$level/$${design}$${grade}_$${mode}_$$corner.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	      done; \
	    done; \
	  done; \
	done
	@cp eco/allocator_priority.patch flow/eider_xbar_eco/swap.tcl flow/eider_xbar_eco/swaps.tcl $(HANDOFF_DIR)/eider_xbar_eco/
	@cp eco/allocator_priority.patch eco/allocator_cuts.v build/eider_xbar_metal/reports/6_assign.rpt \
	  build/eider_xbar_metal/reports/6_spares.rpt $(HANDOFF_DIR)/eider_xbar_metal/
	@$(MAKE) --no-print-directory mask-diff MASK_REPORT=$(HANDOFF_DIR)/eider_xbar_metal/changed_masks.rpt
	@for level in ingress crossbar; do \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib \
	    $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	@for level in eider_xbar eider_xbar_eco eider_xbar_metal; do \
	  cp $(HANDOFF_VIEWS_DIR)/$$level/eider_xbar.lef $(HANDOFF_VIEWS_DIR)/$$level/eider_xbar_*.lib \
	    $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	@cp -r build/handoff-reports/base $(HANDOFF_DIR)/eider_xbar/reports
	@cp -r build/handoff-reports/eco $(HANDOFF_DIR)/eider_xbar_eco/reports
	@cp -r build/handoff-reports/base_1ghz $(HANDOFF_DIR)/eider_xbar/reports_1ghz
	@cp -r build/handoff-reports/eco_1ghz $(HANDOFF_DIR)/eider_xbar_eco/reports_1ghz
	@cp -r build/handoff-reports/metal $(HANDOFF_DIR)/eider_xbar_metal/reports
	@cp -r build/handoff-reports/metal_1ghz $(HANDOFF_DIR)/eider_xbar_metal/reports_1ghz
	@ls -R $(HANDOFF_DIR)

handoff-chain-views handoff-chain-sdc handoff-chain-reports: handoff-chain-%: FORCE
	@failed=0; \
	for target in $(HANDOFF_CHAIN_$*); do \
	  $(MAKE) --no-print-directory $$target || { echo "failed: $$target"; failed=1; }; \
	done; \
	exit $$failed

.PHONY: signoff handoff handoff-files $(addprefix signoff-,$(SIGNOFF_RUNS)) $(addprefix build-,$(SIGNOFF_RUNS)) \
        handoff-chain-views handoff-chain-sdc handoff-chain-reports

# The metal-only ECO revision: the top with the patched allocator, whose
# synthesis is the reference for equivalence, laid out by wiring free spares
# of the base top's final database. Every setting is the base top's.
include flow/eider_xbar/settings.mk

SYNTH_FILES := $(patsubst rtl/%,build/eco/rtl/%,$(SYNTH_FILES))

$(LEVEL_DIR)/1_synth.hash: build/eco/rtl/.patched

BASE_DIR = build/eider_xbar
MACRO_LIBS = build/ingress/abstract/ingress_SS.lib build/crossbar/abstract/crossbar_SS.lib \
             $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export MACRO_LIBS

$(BASE_DIR)/7_final.odb $(BASE_DIR)/7_final.v: | base-final

base-final: FORCE
	@$(MAKE) --no-print-directory LEVEL=eider_xbar final

# nets of the base netlist by function (scripts/eco_points.py)
$(LEVEL_DIR)/eco_points.tcl: $(BASE_DIR)/7_final.v scripts/eco_points.py
	@mkdir -p $(LEVEL_DIR)/logs
	python3 scripts/eco_points.py points $< $(PLATFORM_DIR)/lib/NLDM $@ $(MACRO_LIBS) \
	  > $(LEVEL_DIR)/logs/eco_points.log || { cat $(LEVEL_DIR)/logs/eco_points.log; rm -f $@; exit 1; }

# stages on the base's routed database
# assign: the change mapped onto the free spares' families and each patch
# cell given a spare; edit: nets only, then the changed nets globally routed;
# route: the changed nets routed in detail.
$(LEVEL_DIR)/6_assign.hash: FORCE
	$(call stamp,flow/eider_xbar_metal/assign.tcl flow/eider_xbar_metal/common.tcl eco/allocator_cuts.v scripts/eco_spares.py,$(OPENROAD_VERSION) $(shell yosys -V))

$(LEVEL_DIR)/6_assign.tcl: $(BASE_DIR)/7_final.odb $(LEVEL_DIR)/eco_points.tcl $(LEVEL_DIR)/6_assign.hash
	$(call run,flow/eider_xbar_metal/assign.tcl,6_assign)
	@cat $(LEVEL_DIR)/reports/6_assign.rpt

$(LEVEL_DIR)/6_edit.hash: FORCE
	$(call stamp,flow/eider_xbar_metal/edit.tcl flow/eider_xbar_metal/common.tcl flow/eider_xbar/gcells.tcl flow/libraries.tcl flow/stage_report.tcl scripts/eco_points.py $(SDC_FILES),$(OPENROAD_VERSION) $(foreach v,$(GRT_VARIABLES),$v=$($v)))

$(LEVEL_DIR)/1_synth_flat.v: $(LEVEL_DIR)/1_synth.v flow/eider_xbar_metal/reference.tcl
	$(call run,flow/eider_xbar_metal/reference.tcl,1_synth_flat)

$(LEVEL_DIR)/6_edit.odb: $(LEVEL_DIR)/6_assign.tcl $(LEVEL_DIR)/1_synth_flat.v $(LEVEL_DIR)/6_edit.hash
	$(call run,flow/eider_xbar_metal/edit.tcl,6_edit)
	@sed -n '1,/^Design area/p' $(LEVEL_DIR)/reports/6_edit.rpt

ROUTE_SCRIPT = flow/eider_xbar_metal/route.tcl
ROUTE_INPUT = $(LEVEL_DIR)/6_edit.odb
ROUTE_FILES =
# Hold is repaired with spares to the base top's margin for delay cells.
FIX_SCRIPT = flow/eider_xbar_metal/fix.tcl
FIX_FILES = flow/eider_xbar_metal/common.tcl flow/eider_xbar/gcells.tcl
METAL_HOLD_MARGIN = 5
FIX_EXTRA_VARIABLES = METAL_HOLD_MARGIN
export METAL_HOLD_MARGIN
FINAL_SCRIPT = flow/final.tcl

# the chains are the base's, flushed on the final netlist, since the
# database holds the base's fill, which the simulation has no model of
SCAN_DB = $(LEVEL_DIR)/7_final.v
SCAN_REPORT = $(BASE_DIR)/reports/4_place_scan.rpt

.PHONY: base-final

# The ECO revision is the top with the patched allocator: every setting is the
# base top's, and synthesis reads the patched copy of the RTL.
include flow/eider_xbar/settings.mk

SYNTH_FILES := $(patsubst rtl/%,build/eco/rtl/%,$(SYNTH_FILES))

$(LEVEL_DIR)/1_synth.hash: build/eco/rtl/.patched

# ECO on the routed base top
# The change starts from the base top's final database and replaces its
# detailed route, with the nets that it taps found in the base netlist
# (scripts/eco_points.py). The other stages are the base top's, and the
# fix on the extracted wires runs again after the change, for setup too.
BASE_DIR = build/eider_xbar
MACRO_LIBS = build/ingress/abstract/ingress_SS.lib build/crossbar/abstract/crossbar_SS.lib \
             $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
ROUTE_SCRIPT = flow/eider_xbar_eco/eco.tcl
ROUTE_INPUT = $(BASE_DIR)/7_final.odb $(LEVEL_DIR)/eco_points.tcl $(LEVEL_DIR)/1_synth.v
ROUTE_FILES = flow/eider_xbar_eco/place.tcl flow/eider_xbar_eco/hold.tcl scripts/eco_points.py flow/eider_xbar/gcells.tcl
# The ECO stage repairs hold at its global route (flow/eider_xbar_eco/hold.tcl)
# to 20 ps: the top's margin of 10 ps, and 10 ps more for the difference
# between the global route's wires and the routed ones that trial H1 read at
# spine_req_output_q[19] (2.4 ps at global route, -8.6 ps routed in E6).
ECO_HOLD_MARGIN = 20
ROUTE_EXTRA_VARIABLES = ECO_HOLD_MARGIN
export ECO_HOLD_MARGIN
FIX_SCRIPT = flow/eider_xbar_eco/fix.tcl
FIX_FILES = flow/fix.tcl flow/hold_cells.tcl flow/eider_xbar/gcells.tcl
export MACRO_LIBS

# The base top is brought up to date first, but only a change of its final
# database makes the ECO run again.
$(BASE_DIR)/7_final.odb $(BASE_DIR)/7_final.v: | base-final

base-final: FORCE
	@$(MAKE) --no-print-directory LEVEL=eider_xbar final

$(LEVEL_DIR)/eco_points.tcl: $(BASE_DIR)/7_final.v scripts/eco_points.py
	@mkdir -p $(LEVEL_DIR)/logs
	python3 scripts/eco_points.py points $< $(PLATFORM_DIR)/lib/NLDM $@ $(MACRO_LIBS) \
	  > $(LEVEL_DIR)/logs/eco_points.log || { cat $(LEVEL_DIR)/logs/eco_points.log; rm -f $@; exit 1; }

# The flags join the chains of their inputs' hit0 registers, so the ECO's
# chains are flushed on its routed database before fill, with the lengths
# that the ECO stage writes.
SCAN_DB = $(LEVEL_DIR)/6_fix.odb
SCAN_REPORT = $(LEVEL_DIR)/reports/eco_scan.rpt

.PHONY: base-final

# The all-layer ECO revision is the top with the patched allocator: every
# setting is the base top's, and synthesis reads the patched copy of the RTL.
include flow/eider_xbar/settings.mk

SYNTH_FILES := $(patsubst rtl/%,build/eco/rtl/%,$(SYNTH_FILES))

$(LEVEL_DIR)/1_synth.hash: build/eco/rtl/.patched

# On the release 1.3 base the all-layer revision is the metal-only revision
# (flow/eider_xbar_metal/), whose spares carry the change, with the cells of
# its failing allocator paths at the next faster Vt (flow/eider_xbar_eco/
# swap.tcl). No cell is added or moved and no wire changes, so the metal-only
# revision's final database and parasitics are its start, and its final
# stage fills and extracts again. The all-layer script of release 1.2
# (eco.tcl with place.tcl, hold.tcl and fix.tcl) implemented that release's
# rule on that release's base and runs at commit 27e8e36 only. It is kept,
# and neither the build nor CI runs it.
METAL_DIR = build/eider_xbar_metal
MACRO_LIBS = build/ingress/abstract/ingress_SS.lib build/crossbar/abstract/crossbar_SS.lib \
             $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export MACRO_LIBS
ROUTE_SCRIPT = flow/eider_xbar_eco/swap.tcl
ROUTE_INPUT = $(METAL_DIR)/7_final.odb $(METAL_DIR)/7_final.spef $(LEVEL_DIR)/1_synth.v
ROUTE_FILES = flow/eider_xbar_eco/swaps.tcl flow/libraries.tcl $(SDC_FILES)
ROUTE_EXTRA_VARIABLES = HOLD_MARGIN
FIX_SCRIPT =
FINAL_SCRIPT = flow/final.tcl

# The metal-only revision is brought up to date first, but only a change of
# its final database makes this revision run again.
$(METAL_DIR)/7_final.odb $(METAL_DIR)/7_final.spef: | metal-final

metal-final: FORCE
	@$(MAKE) --no-print-directory LEVEL=eider_xbar_metal final

# the chains are the base's, flushed on the final netlist, since the
# database holds the base's fill, which the simulation has no model of
SCAN_DB = $(LEVEL_DIR)/7_final.v
SCAN_REPORT = build/eider_xbar/reports/4_place_scan.rpt

.PHONY: metal-final

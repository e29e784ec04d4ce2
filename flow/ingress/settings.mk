# synthesis
# LVT gives the flops and clock buffers and RVT most of the logic. SLVT is
# left out, because the partition meets the period without it.
DESIGN = ingress
SYNTH_FILES = rtl/eider_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv \
              rtl/sram_sp_256x128.sv $(sort $(wildcard rtl/ingress*.sv))
SYNTH_BLACKBOXES =
SYNTH_MACROS = fakeram_256x128
SYNTH_VT = LVT RVT
SYNTH_PLANNED_CELLS = 20000

# floorplan
# 108.864 um fits four partitions and three 12 um channels under the die's
# 484 um, and a core 90.18 um tall brings the first netlist to 54% with the
# two buffers. The core's top edge is a multiple of 2.16 um, so the buffers'
# pins below it land on M4 tracks.
DIE_AREA = 0 0 108.864 91.26
CORE_AREA = 0.108 0.54 108.756 90.72
MACRO_HALO = 1.08 0.54
TARGET_UTILIZATION = 54

# power grid
PDN_PIN_LAYER = M6
PDN_STRAP_PITCH = 5.4
PDN_SRAM_PITCH = 1.08

# placement
MAX_ROUTING_LAYER = M6
PLACE_DENSITY = 0.65

# clock tree and repair
# Hold is repaired to the specification's 10 ps. Run C5 repaired to 20 ps,
# because run C2's u_ingress3 read 8.6 ps less hold at its memory inputs in
# flat timing than the partition alone. That gap came from the clock pin's
# net feeding two trees (flow/cts.tcl, clock entry buffer), and at 20 ps
# three quarters of the 3,700 hold cells sat on scan links.
SETUP_MARGIN = 0
HOLD_MARGIN = 10
# The memories need 50 ps of hold on every input and take 218 ps to read, so
# they are clocked ahead of their registers.
MACRO_CLOCK_LEAD = 40

# routing
# Share of each layer's tracks held back from global routing, more on M2 for
# pin access.
ROUTING_ADJUSTMENT = M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25

# scan
# Chain index at the scan ports and the clock that shifts it.
SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk

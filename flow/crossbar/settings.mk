# synthesis
# LVT gives the flops and clock buffers and RVT most of the logic. SLVT is
# left out, because the partition meets the period without it.
DESIGN = crossbar
SYNTH_FILES = rtl/eider_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv \
              rtl/sram_1r1w_128x64.sv $(sort $(wildcard rtl/xbar_*.sv)) rtl/crossbar.sv
SYNTH_BLACKBOXES =
SYNTH_MACROS = fakeregfile_128x64
SYNTH_VT = LVT RVT
SYNTH_PLANNED_CELLS = 19000

# floorplan
# About two thirds of the die's width, and a core 46.98 um tall that brings
# the first netlist to 46% with the sixteen buffers. The core's top edge is a
# multiple of 2.16 um, so the buffers' pins below it land on M4 tracks.
DIE_AREA = 0 0 314.496 48.06
CORE_AREA = 0.108 0.54 314.388 47.52
MACRO_HALO = 1.08 0.54
TARGET_UTILIZATION = 46

# power grid
PDN_PIN_LAYER = M6
PDN_STRAP_PITCH = 5.4
PDN_SRAM_PITCH = 1.08

# placement
MAX_ROUTING_LAYER = M6
PLACE_DENSITY = 0.55

# clock tree and repair
# Hold is repaired to the specification's 10 ps. Run C5 repaired to 20 ps,
# because with 10 run T4's flat timing read -1.4 ps at FF at three endpoints
# inside the crossbar. Its clock pin's net fed both the register and the
# memory trees, as the ingress's did (flow/cts.tcl, clock entry buffer).
SETUP_MARGIN = 0
HOLD_MARGIN = 10
# The memories need 50 ps of hold on every input and take 218 ps to read, so
# they are clocked ahead of their registers.
MACRO_CLOCK_LEAD = 40
# Run C2's tree hung two registers on clknet_leaf_26_clk_regs, 84 um from its
# buffer, and their clock pins read 91.8 ps of slew at TT against sign-off's
# 60 ps, so a sink more than 40 um from its leaf buffer moves to the nearest
# leaf buffer of its tree.
CLOCK_LEAF_REACH = 40

# routing
# Share of each layer's tracks held back from global routing, more on M2 for
# pin access. The buffers block M1 to M4 over two thirds of the height, so
# where the buffers of two columns stand side by side, the input buses cross
# only in the band below them and on M6 above them. The last overflows sat at
# those cuts, on the columns of the M2-M5 supply vias and on M6 over the
# buffers. M6 holds no pins here and its straps are already blockages, so
# nothing is held back on it: the placed crossbar then routes with no
# overflow after ten passes, where 0.1 left 32 (runs/).
ROUTING_ADJUSTMENT = M2 0.35 M3 0.25 M4 0.1 M5 0.1 M6 0
# The global-route stage adds port buffers, sign-off's input hold reading
# and a slew margin (flow/crossbar/grt.tcl); the detailed route runs on 8
# threads (flow/route_8.tcl).
GRT_SCRIPT = flow/crossbar/grt.tcl
ROUTE_SCRIPT = flow/route_8.tcl

# scan
# Chain index at the scan ports and the clock that shifts it.
SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk

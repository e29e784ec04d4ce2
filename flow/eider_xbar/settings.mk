# synthesis
# The partitions stay black boxes, but their sources and memories are read so
# that the elaborator can resolve what they instantiate. LVT gives the flops
# and clock buffers. SLVT is allowed here for the allocator's one-cycle step,
# and 1_synth.stat gives its share, which must stay under 32%.
DESIGN = eider_xbar
SYNTH_FILES = rtl/eider_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv \
              rtl/sram_sp_256x128.sv rtl/sram_1r1w_128x64.sv \
              $(sort $(wildcard rtl/alloc*.sv rtl/ingress*.sv rtl/xbar_*.sv)) rtl/crossbar.sv \
              $(sort $(wildcard rtl/axi*.sv)) rtl/revision_ties.sv rtl/event_counters.sv rtl/eider_xbar.sv
SYNTH_BLACKBOXES = ingress crossbar
SYNTH_MACROS = fakeram_256x128 fakeregfile_128x64
SYNTH_VT = LVT RVT SLVT
SYNTH_PLANNED_CELLS = 14000

# floorplan
# Four 108.864 um ingress partitions with 10.368 um channels and 6.048 um side
# margins give a die 478.656 um wide. The channel is the widest under 12 um
# that keeps the partition pitch (119.232 um) a multiple of both the 0.432 um
# grid and the 0.064 um M7 track pitch, so that every ingress copy sees the
# same M7 straps and feed points. The spine between the rows is 18.9 um,
# which holds the allocator fence in about 140 um of width. The synthesized
# allocator, its flops counted as the scan flops that replace them, fills 42%
# of the fence, and global placement finds it 48% full with the spare cells
# and taps, below the placement density of 55%. At 50% the fence was 58%
# full, and the patched top missed by 238 ps.
PARTITIONS = ingress crossbar
CHANNEL_WIDTH = 10.368
EDGE_MARGIN = 6.048
SPINE_HEIGHT = 19.44
ROW_GAP = 2.16
MACRO_HALO = 1.08 0.54
ALLOCATOR_DENSITY = 0.42

# power grid
# The M7 pitch divides the 119.232 um partition pitch (23 pitches), so every
# ingress copy sees the same M7 crossings on its pins.
PDN_PIN_LAYER = M7
PDN_STRAP_PITCH = 5.4
PDN_TOP_PITCH = 5.184
# The straps stop at half the partitions' halo, so that they reach the rail on
# the edge of the last row beside a partition (flow/eider_xbar/pdn.tcl).
PDN_SCRIPT = flow/eider_xbar/pdn.tcl

# placement
MAX_ROUTING_LAYER = M7
PLACE_DENSITY = 0.55
# The spare pool's loop clusters and the revision ties are moved beside the
# cells that they serve once global placement has found those.
PLACE_SPARES = flow/eider_xbar/spares.tcl

# scan
# Chains 0 to 19 run through the partitions. The top's own flops shift in
# three chains on clk and one on aclk.
SCAN_CHAINS = 20:clk 21:clk 22:clk 23:aclk

# clock tree and repair
# The aclk tree is balanced to clk at the registers that exchange paths with
# the register file.
# Setup is repaired to 100 ps of margin, because the ECO revision adds its
# gates to the allocator step on this routed database and can then only swap
# Vt. On trial G1's top (C1's partition views) the margin took the worst path
# at global route from +29.7 to +100.6 ps for four more SLVT cells.
SETUP_MARGIN = 100
HOLD_MARGIN = 10
CLOCK_BALANCE = aclk:clk

# routing
# Nothing is held back on M7. It has no cell pins at the top and crosses the
# partitions in straight runs, where the router already gives it 4 tracks in
# 9 for the wide V7 via. A quarter held back left 3, and the clock root, which
# takes 2 under its rule, went 25 um aside to pass the crossbar.
GRT_SCRIPT = flow/eider_xbar/grt.tcl
# The crossbar's west edge falls on a gcell edge, so the guides of its pins'
# nets are copied out of its obstructions (flow/eider_xbar/gcells.tcl).
GRT_FILES = flow/eider_xbar/gcells.tcl
# The detailed route runs on 8 threads (flow/route_8.tcl).
ROUTE_SCRIPT = flow/route_8.tcl
ROUTING_ADJUSTMENT = M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0

# hold on the routed wires
# The top repairs hold once more on extracted wires, to the tree stage's
# 10 ps: Vt swaps first, which move no wire, then a delay cell at each
# endpoint still under it, with only the changed nets routed again
# (flow/fix.tcl, flow/hold_cells.tcl).
FIX_SCRIPT = flow/fix.tcl
FIX_FILES = flow/hold_cells.tcl flow/eider_xbar/gcells.tcl
FINAL_SCRIPT = flow/final_fix.tcl

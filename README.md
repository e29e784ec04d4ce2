# eider-xbar

eider-xbar is the eight-port multicast crossbar slice of a switch fabric chip,
in ASAP7. One layout is built for two speed grades, 900 MHz and 1.0 GHz, at
which each port carries 64-byte cells at 57.6 and 64.0 Gb/s. Four ingress
partitions buffer the cells in single-port SRAMs with virtual output queues, a
central allocator at the top matches inputs to outputs once per eight-cycle slot
for two crossbar planes, and the crossbar partition writes each plane's cells
into 16-cell output buffers. Configuration and event counters sit behind
AXI4-Lite. A second revision (ECO) gives a partly served multicast cell
priority at its remaining outputs.

![Routed top of the metal-only ECO revision, run C10](runs/img/eider_xbar_metal_c10_final.png)

Routed top of the metal-only ECO revision in run C10 at 6230248, its own wires
only: the ingress row in the south, the crossbar in the north, and the
allocator with its spare pool in the spine between.

## Status

Release 1.2 (commit 27e8e36) is the last release; its records are in
[Release history](runs/history.rst). Release 1.3 takes the ECO revision as a
metal-only change on a base top rebuilt with a pool of spare cells
([record](runs/2026-12-23-metal-only-eco.rst)), and is not released: the
metal-only revision misses its frozen M1 layer at both grades and setup at
1.0 GHz (by 21.5 ps). The ECO rule now keeps an input's unicast candidacies
while its multicast head waits for a stopped output, and drops only the one
that would make engine 1 withhold the head where engine 1 can grant it
([record](runs/2026-12-23-eco-yield.rst)), and the metal-only edit stage
times its refinement on the base's extracted wires
([record](runs/2026-12-24-metal-refinement.rst)). Run C10 is one `make
signoff` and one `make handoff` from a fresh clone of 6230248 with an empty
build folder: every level built, signed off and handed off at one commit.
The RTL is frozen
(*eider-xbar specification*, section RTL freeze) but for the base changes
that the metal-only ECO needs (keep attributes and the revision's tie
cells), which change no function.

## Targets and results

Each row is one target and names the run and commit of its figures, and `make
grade-table` prints the first four columns of the sign-off rows from a new run.
Slack is at SS / TT / FF, with `clk` at 1.111 and 1.000 ns in functional mode
and at 10 ns in shift. No slack is negative unless the row says so. Cells and
utilization are the same at both grades, since the layout is one. Paths through
the SRAMs rest on typical-only memory models and are estimates, as is the power
([Release history](runs/history.rst), run C5). The partitions are unchanged
since release 1.2, and C10 reads the same figures as C6 to C8 for them. The
base top of C10 reads every figure of C7's and C8's.

| Level | Figure | 900 MHz | 1.0 GHz | Target | Run |
|---|---|---|---|---|---|
| ingress | verdict | SIGNOFF PASS, 27 passed; 28 with `--release` in C10 | SIGNOFF PASS, 27 passed; 28 with `--release` in C10 | SIGNOFF PASS | C10, 6230248 |
| ingress | setup / hold slack func SS (ps) | +92.3 / +29.3, hold FF +8.1 | +22.3 / +29.3, hold FF +8.1 | at least 0 | C10, 6230248 |
| ingress | placed cells, area (um²), hold cells | 20,240, 2,970.7, 968 | 20,240, 2,970.7, 968 | ceiling 40,000; at most 3,033 | C10, 6230248 |
| crossbar | verdict | SIGNOFF PASS, 27 passed; 28 with `--release` in C10 | SIGNOFF PASS, 27 passed; 28 with `--release` in C10 | SIGNOFF PASS | C10, 6230248 |
| crossbar | setup / hold slack func SS (ps) | +150.6 / +31.5, hold FF +7.6 | +99.0 / +31.5, hold FF +7.6 | at least 0 | C10, 6230248 |
| crossbar | placed cells, area (um²), hold cells | 22,717, 3,206.0, 2,209 | 22,717, 3,206.0, 2,209 | ceiling 38,000; at most 3,355.7 | C10, 6230248 |
| top, base | verdict | SIGNOFF OPEN, 27 passed, open: ir (tool row) | SIGNOFF OPEN, 27 passed, open: ir (tool row) | SIGNOFF PASS | C10, 6230248 |
| top, base | setup slack func SS / TT / FF (ps) | +221.6 / +316.8 / +370.3 | +110.6 / +205.8 / +259.3 | at least 0, and C6's +224.1 / +113.1 at SS: missed by 2.5 ps | C10, 6230248 |
| top, base | setup slack shift SS / TT / FF (ps) | +222.8 / +316.8 / +370.3 | +111.8 / +205.8 / +259.3 | at least 0 | C10, 6230248 |
| top, base | hold slack func SS / TT / FF (ps) | +26.0 / +14.3 / +6.1 | +26.0 / +14.3 / +6.1 | at least 0, and C6's +6.8 at FF: missed by 0.7 ps | C10, 6230248 |
| top, base | static IR drop, worst rail (%) | 4.34, tool row at one node | 4.65, tool row at one node | 1.5 | C10, 6230248 |
| top, base | port skew, clock slew TT (ps) | 25.7, 33.1 | 25.7, 33.1 | 5% of the period, 60 | C10, 6230248 |
| top, base | placed cells | 17,698 (588 of them spares and revision ties) | 17,698 | ceiling 28,000 | C10, 6230248 |
| top, base | standard-cell area (um²) | 2,449.0; 2,404.9 without the pool | 2,449.0 | at most C6's 2,427.7 plus the pool's 44.1 | C10, 6230248 |
| top, base | hold cells | 1,539: MISS | 1,539: MISS | at most C6's 1,241 | C10, 6230248 |
| top, base | spare pool | 390 gates, 16 scan flops, 118 ties (41.3 um²), 64 revision ties (2.8 um²) | same | about twice the first rule's trial mapping of 147 gates and 8 flops | C10, 6230248 |
| top, ECO metal-only | verdict | SIGNOFF OPEN, 27 passed, open: frozen (M1), ir | SIGNOFF OPEN, 26 passed, open: frozen (M1), ir, slack | SIGNOFF PASS | C10, 6230248 |
| top, ECO metal-only | setup slack func SS / TT / FF (ps) | +89.5 / +316.7 / +370.3 | **-21.5** / +205.7 / +259.3, 25 endpoints, -171 in all | at least 0, and at 1.0 GHz no worse than the listed -75.8 (C7) | C10, 6230248 |
| top, ECO metal-only | hold slack func SS / TT / FF (ps) | +26.3 / +14.1 / +5.9 | +26.3 / +14.1 / +5.9 | at least 0 | C10, 6230248 |
| top, ECO metal-only | cells added, moved | 0, 0 | 0, 0 | 0, 0 | C10, 6230248 |
| top, ECO metal-only | frozen M1 layer | 290 VIA12 changes: MISS | 290 VIA12 changes: MISS | unchanged, no exception | C10, 6230248 |
| top, ECO metal-only | changed masks (`make mask-diff`) | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, and M1 (118 more shapes, 0.070 um² of XOR area): FAIL; every layer below M1 the same | same layout | V1 to M7 only | C10, 6230248 |
| top, ECO metal-only | spares used and left | 130 used (122 gates, 8 flops; 100 in input clusters, 26 pick, 4 fence), 276 left, 0 for hold | same layout | - | C10, 6230248 |
| top, ECO all-layer | verdict | SIGNOFF OPEN, 28 passed, open: ir (tool row) | SIGNOFF OPEN, 28 passed, open: ir (tool row) | SIGNOFF PASS | C10, 6230248 |
| top, ECO all-layer | setup slack func SS / TT / FF (ps) | +112.7 / +316.7 / +370.3 | +1.7 / +205.7 / +259.3 | at least 0 | C10, 6230248 |
| top, ECO all-layer | hold slack func SS / TT / FF (ps) | +26.3 / +14.1 / +5.9 | +26.3 / +14.1 / +5.9 | at least 0 | C10, 6230248 |
| top, ECO all-layer | cells added, moved | 0, 0, with 12 Vt swaps | 0, 0, with 12 Vt swaps | at most 300, 0 | C10, 6230248 |
| top, both ECO revisions | equivalence with the patched RTL, ECO bench | equiv 6 of 6 items, bench 15 of 15 runs (`+test=stopped_receiver` among them), in each revision | same | pass | C10, 6230248 |
| top, all three revisions | clock-domain crossings | 6 of 6 items, the AXI reset's synchroniser judged by its reset entry | same | pass | C10, 6230248 |
| slice | flat timing, setup func SS / hold func FF (ps) | base +167.8 / +3.3, all-layer +112.7 / +3.3, metal-only +89.5 / +3.3 | base +56.8 / +3.3, all-layer +1.7 / +3.3, metal-only **-21.5** (FAIL) / +3.3 | at least 0 | C10, 6230248 |
| slice | hold cells, four ingress copies, crossbar and top | 7,620 | 7,620 | at most 10,660 (half of C5's 21,320) | C10, 6230248 |
| slice | placed cells, four ingress copies, crossbar and top | 121,375 | 121,375 | about 113,000 planned | C10, 6230248 |
| slice | SLVT share of the cells (%) | 1.34 base and metal-only, 1.35 with the all-layer ECO | same | at most 32 | C10, 6230248 |
| slice | scan flush, chains that shift | base, metal-only and all-layer tops 24 of 24 each, partitions 4 of 4 | same | every chain | C10, 6230248 |
| slice | four-state reset check, base and both ECO revisions | RESET KNOWN PASS | same | pass | C10, 6230248 |
| slice | hand-off of the three revisions | `make handoff` H6 on C10 (48 min 26 s): views of the three revisions equal, standalone SDC of five levels pass against sign-off at both grades, pin order and LEF equal to release 1.0 in all 1,298 pins, reports written; it then fails on the changed-mask list (M1) | same | every part passes | C10, 6230248 |

## Open items

* The metal-only ECO revision changes M1: sign-off's frozen check counts
  290 VIA12 changes under M1 at both grades in C10, and `make mask-diff` finds the
  M1 mask itself changed (new via enclosures past the ends of pins). It
  needs a VIA12 and an M2 stub on every spare pin in the base and a route
  of the change that keeps them; neither is built. Listed in
  signoff/pending.
* The metal-only revision misses setup at 1.0 GHz by 21.5 ps in C10 (25
  endpoints, -171 ps in all; C8 -80.2 ps), on the allocator's one-cycle
  loop from ``hit1`` of input 7 through the favored term, the OR of engine
  1's favored terms and the request into arbiter 1; the edit stage's
  refinement finds no move or trade of a patch cell within 40 um that
  raises it. The all-layer revision (the same wiring with 12 Vt swaps, no
  cell added or moved) is the ECO revision at 1.0 GHz, at +1.7 ps. Listed
  in signoff/pending.
* The edit stage reads its own global-route estimate over 50 ps above the
  routed result (+31.9 against -21.5 ps in C10); the refinement itself
  reads 7 ps above it. The stage report's figure decides nothing.
* The rebuilt base has 1,539 hold cells against C6's 1,241 (event counters
  and allocator inputs, whose capture clocks arrive later after the tree
  was rebuilt over the spare flops; the cause in the tree was not found),
  and 2.5 ps less setup and 0.7 ps less hold slack than C6.
* The top's ir check, in every revision and at both grades: sign-off's
  drop analysis feeds each partition at one node (4.34% and 4.65% at the
  crossbar's node in C8 and C10, under signoff 1.6d). These are tool
  rows in signoff/pending. `make ir-split` stands in.
* `signoff run --release` passes both partitions at both grades on C10's
  build and was not run on the tops: with the ir tool rows open they cannot
  pass it.
* In C10, `make signoff` ran the four ECO sign-off runs at once and the
  machine's memory ended one of them, which was made again by hand. It now
  runs them two at a time; no clean run has been made with that order.
* The revised ECO rule's yield at engine 0 occurs only 3 times in the
  random part of `+test=priority`; the directed cases of that test and of
  `+test=stopped_receiver`, which rest on exact cycle timing, carry its
  check. R20 in doc/design_review.rst was rewritten with the rule, and no
  separate review of the revised rule was held.
* The ingress comparison for mutant 98 at the partition's outputs is
  undecided after 28 min (`make formal-ingress98-partition`); `make
  formal-mutants` proves that the mutant changes no output of
  `ingress_receive`.
* The slice places 121,375 cells, 7.4% over the specification's plan of
  about 113,000 (mostly the partitions' port and memory input hold cells).

## Build and test

The test command is `make ci` (run by `.ci/run`). It runs the lock, design,
bench and mutant checks, the ECO bench, coverage, the four-state reset, latency
and AXI4-Lite split-write checks, the ingress partition through placement with
its floorplan, scan flush and SLVT checks, the failing case of each project
check, a bad allocator that the unicast bench must reject, and `signoff run
--early` on every level, the bad case of the ECO's check before routing, the
lock, design and bench checks of the 1.0 GHz configurations, and the ECO's
proof against the rule as written with its bad case. At commit d456db7,
`.ci/run` from a clean clone with an empty HOME passed its 13 steps in
3 min 39 s.

    make place-ingress            # one level through placement (build/LEVEL)
    make gds-eider_xbar_metal     # the metal-only ECO revision, on the base top's spares
    make gds-eider_xbar_eco       # the all-layer ECO revision: the metal-only one with Vt swaps
    make mask-diff                # GDS layers that differ between the base and the metal-only revision
    make gds-ingress              # clock tree, routing, fill, extraction and GDS
    make signoff-ingress          # a level to GDS, then the sign-off command
    make signoff                  # every level, side by side where memory allows, sign-off --record, own checks, times in build/signoff/times.log
    make handoff                  # hand-off views, standalone SDC, pin order and reports of both revisions, after make signoff
    make utilization              # utilization and SLVT share of the placed levels
    make flat-timing              # every level's final netlist and SPEF, flat, SS and FF
    make ir-split                 # the top's own drop and its feed vias at the partitions' own currents (R14)
    scripts/hold_census.sh build OUT   # hold cells of every level by class
    make formal-mutants           # proofs for the surviving mutants (formal/)
    make ci                       # the landing checks, as .ci/run calls them

The all-layer ECO script of release 1.2 (`flow/eider_xbar_eco/eco.tcl`, with
`place.tcl`, `hold.tcl` and `fix.tcl` beside it) implements that release's
rule on that release's base. It is kept in the tree, neither the build nor CI
runs it, and it runs at commit 27e8e36. The metal-only revision of run C8,
whose edit stage judged its refinement with placement parasitics on every
net, builds at commit e890618.

`make handoff` writes the views of every level and the reports into
`build/handoff/` (*eider-xbar integration notes*, section Views). `build/` is
made by the flow and not kept in git. The RTL is in rtl/, the memory models in
models/, the reference model and testbenches in tb/, constraints in
constraints/, the flow scripts in flow/, the ECO's RTL patch in eco/, the
project's checks in scripts/, the sign-off configuration, limits and pending
list in signoff/, the documents in doc/, the run records in runs/, the mutant
proofs in formal/, and the inputs that the checks must reject in tests/cases/.

## Tools

The project needs OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, SymbiYosys, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the installed `signoff` command, which is the project's sign-off.

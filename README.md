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

![Routed top of the ECO revision, run C5](runs/img/eider_xbar_eco_c5_final.png)

Routed top of the ECO revision in run C5, its own wires only: the ingress row in
the south, the crossbar in the north, and the allocator in the spine between.

## Status

Release 1.1 is commit 0f96858, built by the clean `make signoff` run C5 at
commit 503b8ec and handed off as run H2 at commit a789a64. The RTL is frozen
(*eider-xbar specification*, section RTL freeze) but for the AXI4-Lite write
readies, which follow registered state since the 1.0 GHz work. Both partitions
pass sign-off at both grades. The top is not signed off, since both revisions
stay open on the ir tool row (see Open items). Older releases and runs are in
[Release history](runs/history.rst) and [Runs](runs/runs.rst).

## Targets and results

Each row is one target and names the run and commit of its figures, and `make
grade-table` prints the first four columns of the sign-off rows from a new run.
Slack is at SS / TT / FF, with `clk` at 1.111 and 1.000 ns in functional mode
and at 10 ns in shift. No slack is negative, so every TNS is 0. Cells and
utilization are the same at both grades, since the layout is one. Paths through
the SRAMs rest on typical-only memory models and are estimates, as is the power
([Release history](runs/history.rst), run C5).

| Level | Figure | 900 MHz | 1.0 GHz | Target | Run |
|---|---|---|---|---|---|
| ingress | verdict | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 27 passed | SIGNOFF PASS | C5, 503b8ec |
| ingress | setup slack func SS / TT / FF (ps) | +62.5 / +161.8 / +188.2 | +16.0 / +61.8 / +88.2 | at least 0 | C5, 503b8ec |
| ingress | setup slack shift SS / TT / FF (ps) | +116.0 / +161.8 / +188.2 | +16.0 / +61.8 / +88.2 | at least 0 | C5, 503b8ec |
| ingress | hold slack func SS / TT / FF (ps) | +48.4 / +29.6 / +15.3 | +48.4 / +29.6 / +15.3 | at least 0 | C5, 503b8ec |
| ingress | static IR drop, worst rail (%) | 0.68 | 0.76 | 1.5, half of the slice's 3 | C5, 503b8ec |
| ingress | port skew (ps) | 15.9 | 15.9 | 5% of the period | C5, 503b8ec |
| ingress | clock slew, TT (ps) | 24.4 | 24.4 | 60 | C5, 503b8ec |
| ingress | placed cells | 22,971 | 22,971 | about 20,000, ceiling 40,000 | C5, 503b8ec |
| ingress | utilization (%) | 62.1 routed, 56.5 at the floorplan | 62.1 routed, 56.5 at the floorplan | 54 at the floorplan | C5, 503b8ec |
| crossbar | verdict | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 27 passed | SIGNOFF PASS | C5, 503b8ec |
| crossbar | setup slack func SS / TT / FF (ps) | +140.5 / +225.1 / +274.4 | +81.6 / +181.1 / +230.4 | at least 0 | C5, 503b8ec |
| crossbar | setup slack shift SS / TT / FF (ps) | +310.3 / +465.5 / +547.8 | +210.3 / +365.5 / +447.8 | at least 0 | C5, 503b8ec |
| crossbar | hold slack func SS / TT / FF (ps) | +29.0 / +25.3 / +13.1 | +29.0 / +25.3 / +13.1 | at least 0 | C5, 503b8ec |
| crossbar | static IR drop, worst rail (%) | 1.24 | 1.37 | 1.5, half of the slice's 3 | C5, 503b8ec |
| crossbar | port skew (ps) | 41.8 | 41.8 | 5% of the period | C5, 503b8ec |
| crossbar | clock slew, TT (ps) | 40.1 | 40.1 | 60 | C5, 503b8ec |
| crossbar | placed cells | 24,177 | 24,177 | about 19,000, ceiling 38,000 | C5, 503b8ec |
| crossbar | utilization (%) | 53.6 routed, 47.5 at the floorplan | 53.6 routed, 47.5 at the floorplan | 46 at the floorplan | C5, 503b8ec |
| top, base | verdict | SIGNOFF OPEN, 27 passed, open: ir (tool row) | SIGNOFF OPEN, 27 passed, open: ir (tool row) | SIGNOFF PASS | C5, 503b8ec |
| top, base | setup slack func SS / TT / FF (ps) | +216.0 / +339.3 / +390.0 | +105.0 / +228.3 / +279.0 | at least 0 | C5, 503b8ec |
| top, base | setup slack shift SS / TT / FF (ps) | +249.6 / +339.3 / +390.0 | +138.6 / +228.3 / +279.0 | at least 0 | C5, 503b8ec |
| top, base | hold slack func SS / TT / FF (ps) | +45.0 / +31.2 / +10.8 | +45.0 / +31.2 / +10.8 | at least 0 | C5, 503b8ec |
| top, base | flat timing, setup func SS / hold func FF / setup shift SS / hold shift FF (ps) | +147.1 / +7.2 / +216.8 / +8.9 | +36.1 / +7.2 / +105.8 / +8.9 | at least 0 | C5, 503b8ec |
| top, base | static IR drop, worst rail (%) | 4.35, tool row at one node | 4.66, tool row at one node | 1.5 | C5, 503b8ec |
| top, base | `make ir-split`, top's own cells, VDD / VSS (%) | 0.40 / 0.41 | 0.45 / 0.46 | 1.5 | C5, 503b8ec |
| top, base | `make ir-split`, crossbar feed vias with the crossbar's own drop, VDD / VSS (%) | 1.54 / 1.11 | 1.70 / 1.22 | 3 | C5, 503b8ec |
| top, base | port skew (ps) | 29.6 | 29.6 | 5% of the period | C5, 503b8ec |
| top, base | clock slew, TT (ps) | 37.1 | 37.1 | 60 | C5, 503b8ec |
| top, base | placed cells | 19,182 | 19,182 | about 14,000, ceiling 28,000 | C5, 503b8ec |
| top, ECO | verdict | SIGNOFF OPEN, 28 passed, open: ir (tool row) | SIGNOFF OPEN, 28 passed, open: ir (tool row) | SIGNOFF PASS | C5, 503b8ec |
| top, ECO | setup slack func SS / TT / FF (ps) | +116.3 / +330.1 / +380.4 | +5.3 / +219.1 / +269.4 | at least 0 | C5, 503b8ec |
| top, ECO | setup slack shift SS / TT / FF (ps) | +241.4 / +330.1 / +380.4 | +130.4 / +219.1 / +269.4 | at least 0 | C5, 503b8ec |
| top, ECO | hold slack func SS / TT / FF (ps) | +42.7 / +29.1 / +10.2 | +42.7 / +29.1 / +10.2 | at least 0 | C5, 503b8ec |
| top, ECO | flat timing, setup func SS / hold func FF / setup shift SS / hold shift FF (ps) | +116.3 / +6.6 / +205.7 / +7.5 | +5.3 / +6.6 / +94.7 / +7.5 | at least 0 | C5, 503b8ec |
| top, ECO | static IR drop, worst rail (%) | 4.35, tool row at one node | 4.66, tool row at one node | 1.5 | C5, 503b8ec |
| top, ECO | port skew (ps) | 27.3 | 27.3 | 5% of the period | C5, 503b8ec |
| top, ECO | clock slew, TT (ps) | 43.6 | 43.6 | 60 | C5, 503b8ec |
| top, ECO | placed cells | 19,457 | 19,457 | ceiling 28,000 | C5, 503b8ec |
| top, ECO | cells added or moved | 275 added, 0 for hold, 0 moved, 21 Vt swaps | 275 added, 0 for hold, 0 moved, 21 Vt swaps | at most 300 | C5, 503b8ec |
| slice | SLVT share of the cells (%) | 1.59, 1.80 with the ECO | 1.59, 1.80 with the ECO | at most 32 | C5, 503b8ec |
| slice | scan flush, chains that shift | ingress 4 of 4, crossbar 4 of 4, top 24 of 24, ECO 24 of 24 | ingress 4 of 4, crossbar 4 of 4, top 24 of 24, ECO 24 of 24 | every chain | C5, 503b8ec |
| slice | grants against the reference model | every grant matches | every grant matches | every grant matches | C5, 503b8ec |
| slice | throughput per port (Gb/s) | 57.606 | 64.0 | at least 57.6 and 64.0 | C5, 503b8ec |
| slice | grant to first beat in the output buffer, uncontended (cycles) | 8 | 8 | at most 10 | C5, 503b8ec |
| slice | hand-off, standalone SDC against sign-off, every level, mode and corner | within 1 ps | within 1 ps | within 1 ps | H2, a789a64 |
| slice | hand-off, LEF and pin order of both revisions against release 1.0 | equal in all 1,298 pins | equal in all 1,298 pins | equal | H2, a789a64 |

## Open items

* The top's ir check, in both revisions and at both grades. Sign-off's drop
  analysis gives each partition's current to one node on one M6 pin, and reads
  4.35% (900 MHz) and 4.66% (1.0 GHz) at the crossbar's node, under signoff
  1.6d as before. These are tool rows in signoff/pending. `make ir-split`
  stands in and passes at both grades and in both revisions in C5.
* `signoff run --release` failed on both revisions of the top in release 1.0
  (run C1) on the ir tool row alone, since a release admits no open item. It
  was not run on C5.
* The ingress comparison for mutant 98 at the partition's outputs is undecided
  after 28 min (`make formal-ingress98-partition`). The mutant changes no
  output of `ingress_receive`, as `make formal-mutants` proves.
* The ECO's setup margin at 1.0 GHz is 5.3 ps at SS, in the allocator step
  (u_allocator.g_input[7].u_input.won to u_allocator.selection_input[0][14]).

## Build and test

The test command is `make ci` (run by `.ci/run`). It runs the lock, design,
bench and mutant checks, the ECO bench, coverage, the four-state reset, latency
and AXI4-Lite split-write checks, the ingress partition through placement with
its floorplan, scan flush and SLVT checks, the failing case of each project
check, a bad allocator that the unicast bench must reject, and `signoff run
--early` on every level, the bad case of the ECO's check before routing, the
lock, design and bench checks of the 1.0 GHz configurations, and the ECO's
proof against the rule as first written with its bad case. At commit 08570b0,
`.ci/run` from a clean clone with an empty HOME passed its 13 steps in
4 min 56 s.

    make place-ingress            # one level through placement (build/LEVEL)
    make place-eider_xbar         # the top, with the partitions' views
    make gds-eider_xbar_eco       # the ECO revision, a script on the base top's final database
    make gds-ingress              # clock tree, routing, fill, extraction and GDS
    make signoff-ingress          # a level to GDS, then the sign-off command
    make signoff                  # every level side by side, sign-off --record, own checks, times in build/signoff/times.log
    make handoff                  # hand-off views, standalone SDC, pin order and reports of both revisions, after make signoff
    make pin-order                # pin-order view of both revisions, held to the neighbor's order
    make handoff-reports          # timing, clock, slew, IR and power reports of both revisions
    make allocator-slack-eider_xbar
    make utilization              # utilization and SLVT share of the placed levels
    make reset-known latency      # four-state reset state, grant-to-write latency
    make axi-split                # AXI4-Lite slave with AW and W taken apart
    make flat-timing              # every level's final netlist and SPEF, flat, SS and FF
    make ir-split                 # the top's own drop and its feed vias at the partitions' own currents (R14)
    make ir-nodes                 # how the top's drop analysis feeds each partition's node
    make macro-power              # each level's power as the analysis carries it and at the specification's macro figures
    make coverage                 # line and branch coverage of every bench
    make formal-mutants           # proofs for the surviving mutants (formal/)
    make ci                       # the landing checks, as .ci/run calls them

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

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

![Routed top of the ECO revision, run C6](runs/img/eider_xbar_eco_c6_final.png)

Routed top of the ECO revision in run C6, its own wires only: the ingress row in
the south, the crossbar in the north, and the allocator in the spine between.

## Status

Release 1.2 is commit 27e8e36. The clean `make signoff` run C6 and the
hand-off H3 were run at that commit from a fresh clone with an empty build
folder, and `signoff run --release` on C6's build for every level at both
grades. The records of those runs follow in later commits. Release 1.2
repairs hold at its causes (runs/2026-12-23-hold-at-cause.rst): the slice
has 7,322 hold cells in place of C5's 21,320, and no level's area grew. The
RTL is frozen (*eider-xbar specification*, section RTL freeze) but for the
AXI4-Lite write readies, which follow registered state since the 1.0 GHz
work. Both partitions pass sign-off at both grades, also with `--release`.
The top is not signed off, since both revisions stay open on the ir tool row
(see Open items). Older releases and runs are in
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
| ingress | verdict | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 27 passed | SIGNOFF PASS | C6, 27e8e36 |
| ingress | setup slack func SS / TT / FF (ps) | +92.3 / +166.7 / +192.3 | +22.3 / +66.7 / +92.3 | at least 0 | C6, 27e8e36 |
| ingress | setup slack shift SS / TT / FF (ps) | +122.3 / +166.7 / +192.3 | +22.3 / +66.7 / +92.3 | at least 0 | C6, 27e8e36 |
| ingress | hold slack func SS / TT / FF (ps) | +29.3 / +15.3 / +8.1 | +29.3 / +15.3 / +8.1 | at least 0 | C6, 27e8e36 |
| ingress | static IR drop, worst rail (%) | 0.69 | 0.76 | 1.5, half of the slice's 3 | C6, 27e8e36 |
| ingress | port skew (ps) | 14.9 | 14.9 | 5% of the period | C6, 27e8e36 |
| ingress | clock slew, TT (ps) | 24.9 | 24.9 | 60 | C6, 27e8e36 |
| ingress | placed cells | 20,240 | 20,240 | about 20,000, ceiling 40,000 | C6, 27e8e36 |
| ingress | standard-cell area (um²) | 2,970.7 | 2,970.7 | at most 3,033 (release 1.0 plus 2%) | C6, 27e8e36 |
| ingress | hold cells | 968 | 968 | at most half of the slice total of C5 | C6, 27e8e36 |
| ingress | utilization (%) | 59.3 routed, 56.9 at the floorplan | 59.3 routed, 56.9 at the floorplan | 54 at the floorplan | C6, 27e8e36 |
| crossbar | verdict | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 27 passed | SIGNOFF PASS | C6, 27e8e36 |
| crossbar | setup slack func SS / TT / FF (ps) | +150.6 / +233.9 / +283.9 | +99.0 / +189.9 / +239.9 | at least 0 | C6, 27e8e36 |
| crossbar | setup slack shift SS / TT / FF (ps) | +324.2 / +478.8 / +560.3 | +224.2 / +378.8 / +460.3 | at least 0 | C6, 27e8e36 |
| crossbar | hold slack func SS / TT / FF (ps) | +31.5 / +15.7 / +7.6 | +31.5 / +15.7 / +7.6 | at least 0 | C6, 27e8e36 |
| crossbar | static IR drop, worst rail (%) | 1.24 | 1.37 | 1.5, half of the slice's 3 | C6, 27e8e36 |
| crossbar | port skew (ps) | 48.4 | 48.4 | 5% of the period | C6, 27e8e36 |
| crossbar | clock slew, TT (ps) | 37.0 | 37.0 | 60 | C6, 27e8e36 |
| crossbar | placed cells | 22,717 | 22,717 | about 19,000, ceiling 38,000 | C6, 27e8e36 |
| crossbar | standard-cell area (um²) | 3,206.0 | 3,206.0 | at most C5's 3,355.7 | C6, 27e8e36 |
| crossbar | hold cells | 2,209 | 2,209 | at most half of the slice total of C5 | C6, 27e8e36 |
| crossbar | utilization (%) | 52.6 routed, 49.0 at the floorplan | 52.6 routed, 49.0 at the floorplan | 46 at the floorplan | C6, 27e8e36 |
| top, base | verdict | SIGNOFF OPEN, 27 passed, open: ir (tool row) | SIGNOFF OPEN, 27 passed, open: ir (tool row) | SIGNOFF PASS | C6, 27e8e36 |
| top, base | setup slack func SS / TT / FF (ps) | +224.1 / +334.9 / +387.8 | +113.1 / +223.9 / +276.8 | at least 0 | C6, 27e8e36 |
| top, base | setup slack shift SS / TT / FF (ps) | +242.3 / +334.9 / +387.8 | +131.3 / +223.9 / +276.8 | at least 0 | C6, 27e8e36 |
| top, base | hold slack func SS / TT / FF (ps) | +31.1 / +16.1 / +6.8 | +31.1 / +16.1 / +6.8 | at least 0 | C6, 27e8e36 |
| top, base | flat timing, setup func SS / hold func FF / setup shift SS / hold shift FF (ps) | +167.8 / +6.8 / +206.8 / +6.8 | +56.8 / +6.8 / +95.8 / +6.8 | at least 0 | C6, 27e8e36 |
| top, base | static IR drop, worst rail (%) | 4.34, tool row at one node | 4.65, tool row at one node | 1.5 | C6, 27e8e36 |
| top, base | `make ir-split`, top's own cells, VDD / VSS (%) | 0.36 / 0.49 | 0.40 / 0.55 | 1.5 | C6, 27e8e36 |
| top, base | `make ir-split`, crossbar feed vias with the crossbar's own drop, VDD / VSS (%) | 1.54 / 1.10 | 1.70 / 1.21 | 3 | C6, 27e8e36 |
| top, base | port skew (ps) | 25.6 | 25.6 | 5% of the period | C6, 27e8e36 |
| top, base | clock slew, TT (ps) | 44.9 | 44.9 | 60 | C6, 27e8e36 |
| top, base | placed cells | 17,562 | 17,562 | about 14,000, ceiling 28,000 | C6, 27e8e36 |
| top, base | standard-cell area (um²) | 2,427.7 | 2,427.7 | at most C5's 2,592.1 | C6, 27e8e36 |
| top, base | hold cells | 1,241 | 1,241 | at most half of the slice total of C5 | C6, 27e8e36 |
| top, ECO | verdict | SIGNOFF OPEN, 28 passed, open: ir (tool row) | SIGNOFF OPEN, 28 passed, open: ir (tool row) | SIGNOFF PASS | C6, 27e8e36 |
| top, ECO | setup slack func SS / TT / FF (ps) | +122.7 / +328.0 / +379.6 | +11.7 / +217.0 / +268.6 | at least 0 | C6, 27e8e36 |
| top, ECO | setup slack shift SS / TT / FF (ps) | +239.7 / +328.0 / +379.6 | +128.7 / +217.0 / +268.6 | at least 0 | C6, 27e8e36 |
| top, ECO | hold slack func SS / TT / FF (ps) | +28.4 / +13.3 / +5.6 | +28.4 / +13.3 / +5.6 | at least 0 | C6, 27e8e36 |
| top, ECO | flat timing, setup func SS / hold func FF / setup shift SS / hold shift FF (ps) | +122.7 / +5.6 / +204.5 / +5.6 | +11.7 / +5.6 / +93.5 / +5.6 | at least 0 | C6, 27e8e36 |
| top, ECO | static IR drop, worst rail (%) | 4.34, tool row at one node | 4.65, tool row at one node | 1.5 | C6, 27e8e36 |
| top, ECO | port skew (ps) | 27.9 | 27.9 | 5% of the period | C6, 27e8e36 |
| top, ECO | clock slew, TT (ps) | 43.3 | 43.3 | 60 | C6, 27e8e36 |
| top, ECO | placed cells | 17,843 | 17,843 | ceiling 28,000 | C6, 27e8e36 |
| top, ECO | standard-cell area (um²) | 2,463.9 | 2,463.9 | at most C5's 2,627.9 | C6, 27e8e36 |
| top, ECO | cells added or moved | 281 added (6 for hold), 0 moved, 35 Vt swaps | 281 added (6 for hold), 0 moved, 35 Vt swaps | at most 300 | C6, 27e8e36 |
| slice | hold cells, four ingress copies, crossbar and top | 7,322 | 7,322 | at most 10,660 (half of C5's 21,320) | C6, 27e8e36 |
| slice | placed cells, four ingress copies, crossbar and top | 121,239 | 121,239 | about 113,000 planned | C6, 27e8e36 |
| slice | SLVT share of the cells (%) | 1.77, 2.01 with the ECO | 1.77, 2.01 with the ECO | at most 32 | C6, 27e8e36 |
| slice | scan flush, chains that shift | ingress 4 of 4, crossbar 4 of 4, top 24 of 24, ECO 24 of 24 | ingress 4 of 4, crossbar 4 of 4, top 24 of 24, ECO 24 of 24 | every chain | C6, 27e8e36 |
| slice | grants against the reference model | every grant matches | every grant matches | every grant matches | C6, 27e8e36 |
| slice | throughput per port (Gb/s) | 57.606 | 64.0 | at least 57.6 and 64.0 | C6, 27e8e36 |
| slice | grant to first beat in the output buffer, uncontended (cycles) | 8 | 8 | at most 10 | C6, 27e8e36 |
| slice | hand-off, standalone SDC against sign-off, every level, mode and corner | within 1 ps | within 1 ps | within 1 ps | H3, 27e8e36 |
| slice | hand-off, LEF and pin order of both revisions against release 1.0 | equal in all 1,298 pins | equal in all 1,298 pins | equal | H3, 27e8e36 |

## Open items

* The top's ir check, in both revisions and at both grades. Sign-off's drop
  analysis gives each partition's current to one node on one M6 pin, and reads
  4.34% (900 MHz) and 4.65% (1.0 GHz) at the crossbar's node in C6, under
  signoff 1.6d as before. These are tool rows in signoff/pending. `make
  ir-split` stands in and passes at both grades and in both revisions.
* `signoff run --release` on C6 passes both partitions at both grades and
  fails both revisions of the top at both grades on the ir row alone, since a
  release admits no open item (28 and 29 other checks passed).
* The slice places 121,239 cells, 7.3% over the specification's plan of about
  113,000. The largest remaining hold classes are the ingress's port inputs
  (543 cells a copy) and the crossbar's memory and port inputs (983 and 937).
  The ingress's `eg_*` inputs arrive at least 101 ps after its mean clock on
  the routed top at FF, so a minimum input budget of about 90 ps would save a
  cell on each of 234 endpoints a copy. That budget was not changed, since it
  needs another build of every level with flat hold confirmed again.
* The ingress comparison for mutant 98 at the partition's outputs is undecided
  after 28 min (`make formal-ingress98-partition`). The mutant changes no
  output of `ingress_receive`, as `make formal-mutants` proves.
* The ECO's setup margin at 1.0 GHz is 11.7 ps at SS, in the allocator step.

## Build and test

The test command is `make ci` (run by `.ci/run`). It runs the lock, design,
bench and mutant checks, the ECO bench, coverage, the four-state reset, latency
and AXI4-Lite split-write checks, the ingress partition through placement with
its floorplan, scan flush and SLVT checks, the failing case of each project
check, a bad allocator that the unicast bench must reject, and `signoff run
--early` on every level, the bad case of the ECO's check before routing, the
lock, design and bench checks of the 1.0 GHz configurations, and the ECO's
proof against the rule as first written with its bad case. At commit 9215e51,
`.ci/run` from a clean clone with an empty HOME passed its 13 steps in
3 min 45 s.

    make place-ingress            # one level through placement (build/LEVEL)
    make gds-eider_xbar_eco       # the ECO revision, a script on the base top's final database
    make gds-ingress              # clock tree, routing, fill, extraction and GDS
    make signoff-ingress          # a level to GDS, then the sign-off command
    make signoff                  # every level side by side, sign-off --record, own checks, times in build/signoff/times.log
    make handoff                  # hand-off views, standalone SDC, pin order and reports of both revisions, after make signoff
    make utilization              # utilization and SLVT share of the placed levels
    make flat-timing              # every level's final netlist and SPEF, flat, SS and FF
    make ir-split                 # the top's own drop and its feed vias at the partitions' own currents (R14)
    scripts/hold_census.sh build OUT   # hold cells of every level by class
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

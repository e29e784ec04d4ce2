# eider-xbar

eider-xbar is the eight-port multicast crossbar slice of a switch fabric chip,
in ASAP7 at 900 MHz. Each port carries 64-byte cells at 57.6 Gb/s. Four ingress
partitions buffer the cells in single-port SRAMs with virtual output queues, a
central allocator at the top matches inputs to outputs once per eight-cycle slot
for two crossbar planes, and the crossbar partition writes each plane's cells
into 16-cell output buffers. Configuration and event counters sit behind
AXI4-Lite. A second revision (ECO) gives a partly served multicast cell
priority at its remaining outputs.

![routed top](runs/img/eider_xbar_final.png)

The picture is the routed top of run T6 (runs/runs.rst), its own wires only:
the four ingress partitions in the south row, the crossbar in the north, the
allocator and the register bus in the spine between them, and the port
buffers and hold cells in the strip under the ingress row. T7 differs from it
only in five buffers' threshold voltage.

## Status

The RTL is frozen (doc/plan.rst, section RTL freeze). Every level is routed,
drawn and signed off with the whole `signoff run`. Both partitions give
SIGNOFF PASS: the ingress in run F2, the crossbar in run F3
(runs/2026-12-21-crossbar-closure.rst). The top, routed on their views and
with its hold fixed on the routed wires (run T7,
runs/2026-12-21-top-hold-and-eco.rst), gives SIGNOFF OPEN: every check
passes but the drop analysis, whose single node inside each partition is a
tool row (signoff/pending), for which `make ir-split` stands in. The design
is therefore not signed off. Flat timing over the final netlists of all
levels passes. The ECO revision is a script on T7's final database (doc/plan.rst,
section ECO implementation): it adds 277 cells and moves none, and its run
E3 gives the same verdict as the base top, every check passing but the same
tool row, with its grants matching the reference model on the final netlist.
Figures below name their run (runs/runs.rst); the
function figures come from the landing checks of the commit that carries
this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, routed partitions, SS, sign-off | 1.111 ns | ingress +68.2 ps (rst_n to rx_credit[1]; +74.8 ps on the input gnt_output[0]), crossbar +1.1 ps (sel_strobe to select_valid_q[2]) | F2, F3 |
| hold, routed partitions, SS / FF, sign-off | no violation | ingress +26.5 / +6.0 ps; crossbar +48.3 / +15.6 ps | F2, F3 |
| `clk` and `aclk`, top, sign-off, on the partitions' views | 1.111 and 2.222 ns | setup +33.2 / +77.2 / +101.3 ps SS/TT/FF in func, +178.8 / +290.0 / +353.0 ps in shift; hold +39.2 / +26.5 / +3.3 ps SS/TT/FF in both modes (FF at spine_req_output_q[2] to u_allocator.request_output[2]) | T7 |
| flat timing, final netlists and SPEF of all levels | no violation | func: setup +33.2 ps, hold +26.5 ps SS, +2.8 ps FF; shift: setup +133.4 ps, hold +26.5 ps SS, +2.8 ps FF | F2, F3, T7, `make flat-timing` |
| ECO revision, top, sign-off | both revisions pass sign-off | E3: every check passes but the ir tool row (SIGNOFF OPEN, as T7); setup +0.06 / +72.1 / +96.5 ps SS/TT/FF in func (after 16 Vt swaps), +190.0 ps SS in shift; hold +31.8 / +16.4 / +8.4 ps SS/TT/FF; equiv, rtl and gatesim pass against the patched RTL; DRC 0; 240.8 mW; flat timing setup +0.06 ps, hold +3.3 ps FF; the top's own drop 0.41% and 0.38% (`make ir-split-eco`) | E3 |
| ECO cells added or moved | at most 300 | 277 added (8 flags, 269 gates), 0 moved, 18 resized by Vt swaps ([frozen] passes) | E3 |
| allocator step, placed, SS (R12) | one cycle | base +267.9 ps, ECO +198.4 ps of slack | P4 |
| throughput per port | at least 57.6 Gb/s | 57.606 Gb/s | bench, `+test=workload` |
| grants against the reference model | every grant matches | 9 base and 10 ECO runs pass; `+test=unicast` 20 of 20 seeds | bench |
| starting utilization | ingress 54%, crossbar 46% | ingress 56.5%, crossbar 47.5% at floorplan, with scan | P4 |
| utilization, routed | - | ingress 59.3%, crossbar 53.9%, top 72.8% | F2, F3, T7 |
| cells | ingress 20,000, crossbar 19,000, top 14,000 | ingress 18,663, crossbar 15,582, top 14,693 (the patched RTL, synthesized as the ECO's reference, 14,447) | synthesis |
| SLVT share | at most 32% | top 8.6% (1,630 of 19,031 cells), partitions 0%, 1.3% overall of 123,508 cells on the final databases (14.7% of the top at synthesis) | F2, F3, T7, `make utilization UTILIZATION_SOURCE=7_final` |
| slew, routed | 320 ps (kit) | none over at any level (crossbar worst 254.8 ps at SS) | F2, F3, T7 |
| global route overflow | 0 | ingress 0, crossbar 0, top 0 | F2, F3, T7 |
| router and DRC violations | 0 | ingress 0 and 0, crossbar 0 and 0, top 0 and 0 (deck's judged rules; 58,856 stock markers at the top in rules not judged) | F2, F3, T7 |
| static IR drop | 3% per rail (1.5% a level) | ingress VDD 0.77%, VSS 0.65%; crossbar VDD 1.27%, VSS 0.83%, each fed at the top's M7 vias over it (R14); top's own cells VDD 0.39%, VSS 0.35% (`make ir-split`; sign-off's check reads 6.01% and 5.58% at the crossbar's single node, a tool row) | F2, F3, T7 |
| power, TT, workload | - | ingress 22.87 mW, crossbar 142.7 mW, top 240.8 mW with the partitions, each at its own run's power | F2, F3, T7 |
| port skew at port registers | 5% of the period | ingress 25.5 ps, crossbar 42.0 ps, top 25.8 ps (`clk`) and 1.9 ps (`aclk`) (limit 55.6 and 111.1 ps); clock slew at TT: crossbar 50.0 ps, top 34.4 ps (limit 60) | F2, F3, T7 |
| die outline | goal at freeze | ingress 108.864 x 91.26 um, crossbar 314.496 x 48.06 um, top 483.84 x 166.86 um | F2, F3, T7 |
| grant to first beat in the output buffer, uncontended (R9) | at most 10 cycles | 8 cycles from the grant register on every output and plane; 9 to 17 from the engine's decision, by walk position | `make latency` |
| control outputs after reset | never unknown | none unknown in a four-state run | `make reset-known` |
| line and branch coverage | 90% | 100% and 100%, base and ECO tops and both partitions | `make coverage` |
| mutants | every mutant killed | top 30 of 30 and 20 of 20 control mutants (landing checks); crossbar 29 of 30 and 20 of 20, ingress 30 of 30 and 19 of 20, after the tests for survivors 10, 24 and 28. Crossbar 12 (a buffer RAM's read held at 1) changes `tx_data[127:64]` and `tx_par[7:4]` only in cycles in which `tx_valid[1]` is 0, after a cycle with `test_mode` at 1, and the specification leaves both undefined there: proved with data compared while valid and `test_mode` free, and with every output in every cycle in functional mode. Ingress 98 (the `held_q` clear on beats 1 to 7 instead of beat 0) changes no output of `ingress_receive` (proved). `held_q` hands a dropped cell's entry to the next cell when that cell's beat 0 comes after the one-cycle drop flag, and `allocate` reads it only at beat 0. The same comparison at the partition's outputs is undecided after 28 min (`make formal-ingress98-partition`). No test is written for either | `signoff run --only bench,mutants,coverage` at 4051f6e; `make formal-mutants` (runs/2026-12-21-mutant-proofs.rst) |

Runs: P4 is placement at commit 7340f44 (runs/runs.rst); F2 is the
partitions built from a clean build folder at commits f8963fc (ingress)
and 7d3c17e (crossbar), and signed off with `signoff run` at commit e0a28fa;
the ingress's scripts have not changed since. F3 is the crossbar from its
tree stage to GDS at commit c3520b5, signed off there. T4 is the top on F2's
views, signed off at commit 38a524b (runs/2026-12-20-top-signoff.rst). T5
is the top on F3's views at c3520b5, and T6 the same from its global route
at 8d94fed (runs/2026-12-21-crossbar-closure.rst). T7 is T6 with its hold
fixed on the routed wires at commit 38b8bec, whose stage scripts are those
of this commit; it was signed off and recorded, and flat timing, the IR
split and the SLVT share ran on it, at commit 38b8bec. E3 is the ECO on
T7's database at commit ff51097, whose scripts are those of this commit;
it was signed off and recorded, and flat timing, the IR split, the SLVT
share and the scan flush ran on it, at that commit
(runs/2026-12-21-top-hold-and-eco.rst). Sign-off
verdicts and figures are in runs/signoff.csv.

Closed:

* Specification, interface, integration notes and design review (doc/),
  with the review cases R18 to R21.
* Reference model and self-checking testbench, base and ECO revision, with
  the mutant run; the unicast run fills an output for every seed.
* Synthesis, floorplan, power grid, placement and scan of every level, with
  the project's flush check.
* Clock tree, routing, fill, extraction and GDS of every level; the whole
  sign-off of every level; SIGNOFF PASS of the ingress partition.
* The top's port buffers at the partitions' pins, its slew margin and its
  straps to the rails on the partitions' halo edges (T4).
* The crossbar's slew, hold and port buffers, repaired before routing, and
  its SIGNOFF PASS (F3).
* Line and branch coverage of the benches in the landing checks.
* The project's own checks of the four-state reset state and of the
  grant-to-write latency, each run on the RTL in the landing checks; the
  four-state reset on the final netlists, flat timing, the IR split and the
  SLVT share on the final databases of both revisions (`make own-checks`
  on T7 and E3, every check passing).
* The top's hold on the routed wires, fixed by Vt swaps that move no cell
  and change no wire (T7).
* RTL freeze.
* The ECO revision as a script on the routed base top, with its RTL patch,
  its check against the resynthesized RTL before routing, its setup and
  hold fixed by Vt swaps, and its sign-off (E3).

Open:

* Top: the drop analysis gives each partition's current to one node on one
  M6 pin, so the top's ir check reads 6% at the crossbar's node; a tool row
  in signoff/pending, with `make ir-split` reading the top's own cells.
  Tried again with signoff 1.6d on T4, T6 and T7: the same single node.
* The ECO revision meets setup by 0.06 ps at SS, in sign-off and in flat timing,
  after Vt swaps on 16 cells of the allocator's step. Its gates add about
  240 ps to paths from the candidacy registers, several of which had under
  250 ps to spare. A patch that registers the favored state would give room,
  but needs a flop per input and engine beyond the one flag the change
  allows.
* `make signoff` has not been run end to end. Measured pieces: the
  crossbar's detailed route 1 h 35 min at 8 threads (F3), the top from its
  floorplan to GDS about 55 min with its route at 8 threads (T5), the ECO
  from the base top's database to GDS about 60 min (E2), the sign-off runs
  about 25 min for the crossbar and 60 min for the top at 6 jobs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | behavioural models of the memories |
| tb/ | reference model, top-level testbench, scan flush testbench |
| constraints/ | SDC per level, modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts per stage, settings per level |
| eco/ | the ECO revision as a patch to the RTL |
| scripts/ | landing checks and the project's own measurements |
| signoff/ | sign-off configuration per level, locked limits, pending list |
| doc/ | specification (plan.rst, interface.rst), integration notes, design review |
| runs/ | run table and records, with pictures |
| formal/ | mutant proofs: views, array models, mutant descriptions and generated copies |
| tests/cases/ | inputs that the checks must reject |

## Use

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
    make flat-timing              # every level's final netlist and SPEF, flat, SS and FF
    make ir-split                 # the top's own drop and its feed vias, from its sign-off run (R14)
    make ir-nodes                 # how the top's drop analysis feeds each partition's node
    make coverage                 # line and branch coverage of every bench
    make formal-mutants           # proofs for the surviving mutants (formal/)
    make ci                       # the landing checks, as .ci/run calls them

`build/` is made by the flow and not kept in git.

## Tools

The project needs OpenROAD, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the installed `signoff` command, which is the project's sign-off. The test
command is `make ci` (run by `.ci/run`). It runs the lock, design, bench and
mutant checks, the ECO bench, coverage, the four-state reset and latency
checks, the ingress partition through placement with its floorplan, scan
flush and SLVT checks, the failing case of each project check, a bad
allocator that the unicast bench must reject, and `signoff run --early` on
every level, and the bad case of the ECO's check before routing. At commit
48c249b, `.ci/run` from a clean clone with an empty HOME passed its 10
steps in 7 min 32 s.

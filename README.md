# eider-xbar

eider-xbar is the eight-port multicast crossbar slice of a switch fabric chip,
in ASAP7 at 900 MHz. Each port carries 64-byte cells at 57.6 Gb/s. Four ingress
partitions buffer the cells in single-port SRAMs with virtual output queues, a
central allocator at the top matches inputs to outputs once per eight-cycle slot
for two crossbar planes, and the crossbar partition writes each plane's cells
into 16-cell output buffers. Configuration and event counters sit behind
AXI4-Lite. A second revision (ECO) gives a partly served multicast cell
priority at its remaining outputs.

![placed top](runs/img/eider_xbar_place.png)

The picture is the placement density of the top (run P4 in runs/runs.rst):
the four ingress partitions in the south row, the crossbar in the north, and
the allocator fence in the spine between them.

## Status

The RTL is frozen (doc/plan.rst, section RTL freeze). The first full pass
has taken both partitions to GDS: the ingress partition gives SIGNOFF PASS,
and the crossbar is routed clean but misses slew on long input-bus nets and
hold on one scan input, which signoff/pending lists. On the partitions'
routed views the top is placed, its clock tree closes and it routes globally
with no overflow (runs/2026-12-20-full-pass.rst and
runs/2026-12-20-top-global-route.rst); its detailed route has not been run
in a recorded run, so the top has no GDS and no sign-off yet, and flat timing
has not been run on final views. Figures below name
their run; the function figures come from the landing checks of the commit
that carries this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, routed partitions, SS, sign-off | 1.111 ns | ingress +68.2 ps (rst_n to rx_credit[1]; +74.8 ps on the input gnt_output[0]), crossbar +25.4 ps (sel_strobe to select_valid_q[2]) | F2 |
| hold, routed partitions, SS / FF, sign-off | no violation | ingress +26.5 / +6.0 ps; crossbar +6.1 / -13.2 ps (scan_in[1] to one SI pin) | F2 |
| `clk` and `aclk`, top after its clock tree, SS, placement parasitics | 1.111 and 2.222 ns | setup +12.1 ps, hold +23.5 ps at SS and +3.5 ps at FF | T1 |
| `clk` and `aclk`, top after global route and repair, global-route parasitics | 1.111 and 2.222 ns | setup +13.0 ps, hold +31.5 ps at SS and +9.7 ps at FF, no slew or capacitance violators | T2 |
| allocator step, placed, SS (R12) | one cycle | base +267.9 ps, ECO +198.4 ps of slack | P4 |
| throughput per port | at least 57.6 Gb/s | 57.606 Gb/s | bench, `+test=workload` |
| grants against the reference model | every grant matches | 9 base and 10 ECO runs pass; `+test=unicast` 20 of 20 seeds | bench |
| starting utilization | ingress 54%, crossbar 46% | ingress 56.5%, crossbar 47.5% at floorplan, with scan | P4 |
| utilization, routed | - | ingress 59.3%, crossbar 51.6%, top 72.4% after global route | F2, T2 |
| cells | ingress 20,000, crossbar 19,000, top 14,000 | ingress 18,663, crossbar 15,582, top 14,693 (ECO 14,722) | synthesis |
| SLVT share | at most 32% | top 10.4%, partitions 0%, 1.4% overall of 116,823 cells (14.7% of the top at synthesis) | T1 and F2's tree stages, `make utilization UTILIZATION_SOURCE=5_cts` |
| slew, routed partitions | 320 ps (kit) | ingress none over; crossbar 212 pins over at SS, worst 407.9 ps | F2 |
| global route overflow | 0 | ingress 0, crossbar 0 (17 before), top 0 (10,555 before the port strip; 29 extra passes and long detours before M7 was opened over the partitions) | F2, T2 |
| router and DRC violations | 0 | ingress 0 and 0, crossbar 0 and 0 (deck's judged rules) | F2 |
| static IR drop | 3% per rail (1.5% a level) | ingress VDD 0.77%, VSS 0.65%; crossbar VDD 1.27%, VSS 0.83%, each fed at the top's M7 vias over it (R14); top not measured | F2 |
| power, TT, workload | - | ingress 22.87 mW, crossbar 141.8 mW | F2 |
| port skew at port registers | 5% of the period | ingress 25.5 ps, crossbar 45.3 ps (limit 55.6 ps) | F2 |
| die outline | goal at freeze | ingress 108.864 x 91.26 um, crossbar 314.496 x 48.06 um, top 483.84 x 166.86 um | F2, T1 |
| grant to first beat in the output buffer, uncontended (R9) | at most 10 cycles | 8 cycles from the grant register on every output and plane; 9 to 17 from the engine's decision, by walk position | `make latency` |
| control outputs after reset | never unknown | none unknown in a four-state run | `make reset-known` |
| line and branch coverage | 90% | 100% and 100%, base and ECO tops and both partitions | `make coverage` |
| mutants | every mutant killed | 30 of 30 killed, 20 of 20 control mutants | landing checks |

Runs: P4 is placement at commit 7340f44 (runs/runs.rst); F2 is the
partitions built from a clean build folder at commits f8963fc (ingress)
and 7d3c17e (crossbar), with no change to their scripts since, and signed off with `signoff run` at
commit e0a28fa (both recorded in runs/signoff.csv); T1 is the top's tree stage on F2's views at commit e0a28fa, and T2 its
global route and repair at commit d32613d.

Closed:

* Specification, interface, integration notes and design review (doc/),
  with the review cases R18 to R21.
* Reference model and self-checking testbench, base and ECO revision, with
  the mutant run; the unicast run fills an output for every seed.
* Synthesis, floorplan, power grid, placement and scan of every level, with
  the project's flush check.
* Clock tree, routing, fill, extraction and GDS of both partitions; sign-off
  of the ingress partition (SIGNOFF PASS).
* Line and branch coverage of the benches in the landing checks.
* The project's own checks of the four-state reset state and of the
  grant-to-write latency, each run on the RTL in the landing checks.
* RTL freeze.

Open:

* Crossbar: slew at 212 pins (a slew margin in repair before routing, and
  a route again: 3 hours) and hold at one scan input; see signoff/pending.
* Top: detailed route, GDS, sign-off of both revisions, flat timing on
  final views and the IR split. A scratch trial on tree-stage partition
  views routed the top with no violation in 56 minutes
  (runs/2026-12-20-top-global-route.rst); the recorded run stops at global
  route.
* `make signoff` has not been run end to end; the crossbar's detailed route
  alone took 3 hours at 4 threads.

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
| tests/cases/ | inputs that the checks must reject |

## Use

    make place-ingress            # one level through placement (build/LEVEL)
    make place-eider_xbar         # the top, with the partitions' views
    make place-eider_xbar_eco     # the top with the ECO revision
    make gds-ingress              # clock tree, routing, fill, extraction and GDS
    make signoff-ingress          # a level to GDS, then the sign-off command
    make signoff                  # every level and the project's own checks
    make handoff                  # GDS, LEF, Liberty, netlist, SPEF and SDC
    make allocator-slack-eider_xbar
    make utilization              # utilization and SLVT share of the placed levels
    make reset-known latency      # four-state reset state, grant-to-write latency
    make coverage                 # line and branch coverage of every bench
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
every level. At commit e74bde4, `.ci/run` from a clean clone with an empty
HOME passed its 10 steps in 9 min 18 s.

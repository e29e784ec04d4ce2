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

The picture is the routed top of run T4 (runs/runs.rst), its own wires only:
the four ingress partitions in the south row, the crossbar in the north, the
allocator and the register bus in the spine between them, and the port
buffers and hold cells in the strip under the ingress row.

## Status

The RTL is frozen (doc/plan.rst, section RTL freeze). Every level is routed,
drawn and signed off with the whole `signoff run`. Both partitions give
SIGNOFF PASS: the ingress in run F2, the crossbar in run F3, which repairs
slew, hold and port buffers before routing
(runs/2026-12-21-crossbar-closure.rst). The top's last whole sign-off is
run T4 on F2's views, SIGNOFF OPEN with two rows (signoff/pending): the
crossbar's open run of that time, and the drop analysis's single node
inside each partition, a tool row for which `make ir-split` stands in. The
top on F3's views (T5) missed hold by 2.2 ps at FF at two endpoints and
one register's clock slew (74.4 ps against 60) in sign-off's slack and
clocks checks; its fix (T6) is being laid out. Figures below name their
run (runs/runs.rst); the function figures come from the landing checks of
the commit that carries this README.


Runs: P4 is placement at commit 7340f44 (runs/runs.rst); F2 is the
partitions built from a clean build folder at commits f8963fc (ingress)
and 7d3c17e (crossbar), with no change to their scripts since, and signed
off with `signoff run` at commit e0a28fa (both recorded in runs/signoff.csv);
T1 is the top's tree stage on F2's views at commit e0a28fa, and T2 its global
route and repair at commit d32613d. T4 is the top built from its power grid
to GDS at commit 9de5a00 on F2's views, with its final stage and GDS made
again at 77d6a23, whose stage scripts are those of this commit; it was
signed off and recorded at commit 38a524b, and flat timing ran on it at the
same commit (runs/2026-12-20-top-signoff.rst).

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
  grant-to-write latency, each run on the RTL in the landing checks; flat
  timing and the IR split on the final databases (T4).
* RTL freeze.

Open:

* Top: sign-off on F3's views. Run T5 missed hold by 2.2 ps at FF and one
  clock pin's slew; T6 buffers the far clock sinks and repairs hold to
  30 ps at global route.
* Top: the drop analysis gives each partition's current to one node on one
  M6 pin, so the top's ir check reads 6% at the crossbar's node; a tool row
  in signoff/pending, with `make ir-split` reading the top's own cells.
  SIGNOFF PASS of the top waits for the crossbar's.
* The ECO revision has not been taken through the layout (only its bench,
  coverage and placement).
* `make signoff` has not been run end to end: at 4 threads the crossbar's
  detailed route alone took 3 hours, the top about 1 h 30 min from its
  power grid to GDS, and the top's sign-off 45 minutes.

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
    make flat-timing              # every level's final netlist and SPEF, flat, SS and FF
    make ir-split                 # the top's own drop, from its sign-off run (R14)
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
every level. At commit d73e350,
`.ci/run` from a clean clone with an empty HOME passed its 10 steps in
7 min 9 s.

Release history
===============

Releases are named by their commit, since tags do not reach a clone.
Releases 1.0 and 1.0.1 are the 900 MHz layout of run C1. Release 1.1 is the
1.0 GHz speed grade of the same slice, one layout of both revisions signed
off at 900 MHz and 1.0 GHz, from run C5. Each section keeps the figures as
they were read at its release, with the run and commit that made them. The
run table and the records of every run are in *Runs* (`runs.rst`_).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - RTL, constraints and flow
   * - 1.1
     - 0f96858
     - run C5 at 503b8ec, hand-off H2 on its build at a789a64
   * - 1.0.1
     - 7113e05
     - those of release 1.0 (run C1), with ``make ir-split`` and ``make
       macro-power`` read again on C1's output
   * - 1.0
     - 43a1c8f
     - run C1 at 623d31e, partitions built at 294477c


Release 1.1
-----------

Release 1.1 is commit 0f96858. Its RTL, constraints and flow are those of
the clean run C5 (503b8ec), and the commits after C5 record it, run the
hand-off's three parts side by side (0e769db) and write the hand-off's
shift-mode SDC with the functional mode's reference registers (a789a64),
which changes no stage of any level.

* Sign-off (C5): both partitions SIGNOFF PASS at both grades. The base top
  and the ECO revision are SIGNOFF OPEN at both grades on the ir tool row
  alone, as in release 1.0, and every project check passes.
* The 1.0 GHz bench: every grant matches the model, 64.0 Gb/s a port.
* The same outline, partitions, pins and pin order, supply straps and
  layers as release 1.0.
* Not signed off: both revisions of the top, on the ir tool row (the
  single node at the crossbar, 4.35% at 900 MHz and 4.66% at 1.0 GHz), for
  which ``make ir-split`` stands in and passes. ``signoff run --release``
  was not run on C5.

The RTL is frozen (*eider-xbar specification*, section RTL freeze) except
for the AXI4-Lite write readies, which follow registered state since the
1.0 GHz work, so that no path runs from an AXI4-Lite input to an output
within a cycle (a master that presents AW and W together sees the same
cycles). Every level is built to the 1.0 GHz constraints and signed off
under both grades (*eider-xbar specification*, section Speed grades).

Run C5
~~~~~~

Run C5 is the clean ``make signoff`` of release 1.1 at commit 503b8ec, from
a fresh clone with an empty build folder, 18:23:37 to 20:59:12 (2 h 35 min
35 s, on a machine that builds about half as fast as C4's). Both partitions
give SIGNOFF PASS at both grades (27 passed each). The base top and the ECO
revision are SIGNOFF OPEN at both grades on the ir tool row alone (27 and 28
passed). Every project check passed: flat timing of both revisions at both
grades, the drop split, the feed points, utilization and SLVT share, the
four-state reset on the final netlists, latency, the AXI4-Lite split
writes, the floorplans and the scan flush of every chain of every level.
The ECO's setup at 1.0 GHz, -9.3 ps in C4, is +5.3 ps. Its changed value
no longer runs through three base repeaters, and its Vt swaps leave 5 ps
of margin (`2026-12-22-release-1.1.rst`_, trials E10 to E12). The
partitions and the base top of C5 are those of C3 and C4. Every sign-off
figure of them is the same, and the base top's picture of C3
(``img/eider_xbar_c3_final.png``) is C5's, byte for byte. C5's picture of
the ECO revision is ``img/eider_xbar_eco_c5_final.png``.

The table gives C5's sign-off figures in ps at SS / TT / FF, as they stood
in the README of release 1.1 (``make grade-table`` reads them from the runs,
and ``signoff.csv`` holds them). TNS is 0 for setup and hold in every mode,
at every corner and at both grades, since no slack is negative.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Level
     - Figure
     - 900 MHz
     - 1.0 GHz
   * - ingress
     - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - ingress
     - setup func; setup shift; hold func
     - +62.5 / +161.8 / +188.2; +116.0 / +161.8 / +188.2; +48.4 / +29.6 / +15.3
     - +16.0 / +61.8 / +88.2; +16.0 / +61.8 / +88.2; +48.4 / +29.6 / +15.3
   * - ingress
     - power (TT, workload); IR drop; port skew; clock slew TT
     - 22.98 mW; 0.68%; 15.9 ps; 24.4 ps
     - 24.16 mW; 0.76%; 15.9 ps; 24.4 ps
   * - crossbar
     - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - crossbar
     - setup func; setup shift; hold func
     - +140.5 / +225.1 / +274.4; +310.3 / +465.5 / +547.8; +29.0 / +25.3 / +13.1
     - +81.6 / +181.1 / +230.4; +210.3 / +365.5 / +447.8; +29.0 / +25.3 / +13.1
   * - crossbar
     - power; IR drop; port skew; clock slew TT
     - 142.44 mW; 1.24%; 41.8 ps; 40.1 ps
     - 152.69 mW; 1.37%; 41.8 ps; 40.1 ps
   * - top, base
     - verdict
     - SIGNOFF OPEN, 27 passed, open: ir (tool row)
     - SIGNOFF OPEN, 27 passed, open: ir (tool row)
   * - top, base
     - setup func; setup shift; hold func
     - +216.0 / +339.3 / +390.0; +249.6 / +339.3 / +390.0; +45.0 / +31.2 / +10.8
     - +105.0 / +228.3 / +279.0; +138.6 / +228.3 / +279.0; +45.0 / +31.2 / +10.8
   * - top, base
     - power with the partitions; IR node (tool row); port skew; clock slew TT
     - 240.80 mW; 4.35%; 29.6 ps; 37.1 ps
     - 256.51 mW; 4.66%; 29.6 ps; 37.1 ps
   * - top, base
     - flat timing: setup func SS; hold func FF; setup shift SS; hold shift FF
     - +147.1; +7.2; +216.8; +8.9
     - +36.1; +7.2; +105.8; +8.9
   * - top, base
     - ``make ir-split``: top's own cells; crossbar feed vias with the crossbar's own drop (VDD / VSS)
     - 0.40% / 0.41%; 1.54% / 1.11%
     - 0.45% / 0.46%; 1.70% / 1.22%
   * - top, ECO
     - verdict
     - SIGNOFF OPEN, 28 passed, open: ir (tool row)
     - SIGNOFF OPEN, 28 passed, open: ir (tool row)
   * - top, ECO
     - setup func; setup shift; hold func
     - +116.3 / +330.1 / +380.4; +241.4 / +330.1 / +380.4; +42.7 / +29.1 / +10.2
     - +5.3 / +219.1 / +269.4; +130.4 / +219.1 / +269.4; +42.7 / +29.1 / +10.2
   * - top, ECO
     - power with the partitions; IR node (tool row); port skew; clock slew TT
     - 240.83 mW; 4.35%; 27.3 ps; 43.6 ps
     - 256.55 mW; 4.66%; 27.3 ps; 43.6 ps
   * - top, ECO
     - flat timing: setup func SS; hold func FF; setup shift SS; hold shift FF
     - +116.3; +6.6; +205.7; +7.5
     - +5.3; +6.6; +94.7; +7.5
   * - top, ECO
     - cells added; for hold; Vt swaps; scan flush
     - 275; 0; 21; 24 of 24 chains
     - (one layout)
   * - bench
     - grants against the model, throughput
     - every grant matches; 57.606 Gb/s
     - every grant matches; 64.0 Gb/s

Cells and utilization are the same at both grades, since the layout is one
(C5, the sign-off runs' figures). Ingress has 22,971 placed cells and 62.1%
routed utilization (56.5% at the floorplan against the plan's 54%), the
crossbar 24,177 and 53.6% (47.5% against 46%), the top 19,182 and 73.6%, and
the ECO revision 19,457 cells. Standard-cell area against release 1.0 (C1),
as read in C3, whose levels C5 repeats, is +9.3% for ingress (3,249.3 um²,
from 3,685 hold buffers at the 20 ps hold margin that flat timing asked for,
*eider-xbar specification*, section Speed grades), -0.9% for the crossbar
and +1.1% for the top. SLVT (``make utilization`` on the final databases,
C5) is 11.21% of the top's logic cells (2,136 of 19,060) and 12.49% of the
ECO revision's (2,414 of 19,335), none in the partitions, and 1.59% overall
(1.80% with the ECO). Scan flush passes on every chain (4, 4, 24 and the
ECO's 24), and the floorplan checks pass at every level.

Runs C3 (5af7d13) and C4 (65dddce) are the clean runs before C5, each with
the ECO at 1.0 GHz short (-13.6 ps with its chain 21 broken, then -9.3 ps).
`2026-12-22-closing-1ghz.rst`_ and the run table give their figures.

Hand-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The hand-off is ``make handoff`` on C5's build at a789a64 (run H2,
`2026-12-22-release-1.1.rst`_). Every part passed, in 29 min with its three
parts side by side. The views of both revisions are equal in pins and arcs,
the standalone SDC of every level is within 1 ps of sign-off at every mode,
corner and grade, the pin-order view is in the neighbor's order, and the
LEF and pin-order view of both revisions are equal to release 1.0's in all
1,298 pins (``make release-pins``). The SDC and the reports are written for
each speed grade, and the LEF, Liberty and pin-order view serve both.

``make handoff`` writes these files into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Revision or level
     - Deliverables in build/handoff
   * - ``eider_xbar``, base
     - final.gds, 7_final.v, 7_final.spef, eider_xbar.lef, eider_xbar_SS/TT/FF.lib, eider_xbar_func_SS/TT/FF.sdc and eider_xbar_shift_SS/TT/FF.sdc (900 MHz), eider_xbar_1ghz_func_SS/TT/FF.sdc and eider_xbar_1ghz_shift_SS/TT/FF.sdc (1.0 GHz), reports/ (timing and the ten worst paths per mode and corner, clocks, slew and capacitance, IR drop, power, pins.csv) and reports_1ghz/ (the same at 1.0 GHz, without pins.csv)
   * - ``eider_xbar``, ECO
     - the same files for the ECO revision, with allocator_priority.patch and eco.tcl
   * - ``ingress``, ``crossbar``
     - final.gds, 7_final.v, 7_final.spef, LEF, Liberty at SS, TT and FF, SDC per mode, corner and grade (LEVEL_MODE_CORNER.sdc, LEVEL_1ghz_MODE_CORNER.sdc)


Done for the 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off configurations of every level at 1.0 GHz, with the bench run at
  its period (64.0 Gb/s a port), grade files of the constraints, and ``make
  signoff`` judging each level under both grades (C2, C3).
* The worst paths at 1.0 GHz grouped by cause, with a fix for each group
  (`2026-12-22-1ghz-paths.rst`_). The AXI4-Lite write readies follow
  registered state, with a bench of their own that takes AW and W apart
  (``make axi-split``). The crossbar's south inputs have 400 ps outside. The
  top's setup is repaired to 100 ps of margin and its slew to 45%.
* The ECO's masks rebuilt for depth, proved equal to the rule as first
  written (``make formal-eco``). On C1's base under the 1.0 GHz constraints
  the allocator went from -28.3 ps with 742 Vt swaps to +1.8 ps with 70
  (runs E4 and E5, `2026-12-22-eco-restructure.rst`_).
* The crossbar's registers that the tree builder hangs more than 40 um from
  their leaf move to the nearest leaf (clock slew at TT 91.8 to 40.1 ps),
  the top's port buffer on an output shared with logic, the ingress's 20 ps
  hold margin for flat timing, and the ECO's hold repaired at its global
  route (trials H1 and H2 on C2's base, -8.6 to +16.4 ps at FF). Each was
  confirmed by C3 (`2026-12-22-closing-1ghz.rst`_).
* Both partitions SIGNOFF PASS at both grades and the base top open on the
  ir tool row alone at both grades, in one clean ``make signoff`` (C3).
  Flat timing, the drop split, utilization, SLVT share, reset, latency and
  AXI4-Lite checks pass on it.
* The ECO's scan fix (65dddce). A base buffer that also feeds a scan-only
  branch leaves the branch on the frozen value (C4, 24 of 24 chains).
* The ECO's changed value taken past the base's repeaters where a base
  buffer also feeds a scan-only branch, and its Vt swaps to 5 ps of setup
  margin (trials E10 to E12). The ECO at 1.0 GHz went from -9.3 ps (C4) to
  +5.3 ps, with hold at FF +10.2 ps and its 24 chains flushing.
* Both partitions SIGNOFF PASS at both grades, the base top and the ECO
  revision open on the ir tool row alone at both grades, and every project
  check passing, in one clean ``make signoff`` (C5 at 503b8ec).


Release 1.0.1
-------------

Release 1.0.1 is commit 7113e05, which carries these corrections to release
1.0. Its RTL, constraints and flow are those of release 1.0, so C1's build,
sign-off and hand-off stand for it.

* The specification's limits of the 1.0 GHz speed grade and the locked
  testbench are copied in, and ``signoff lock`` passes.
* ``make ir-split`` takes the top's drop at each feed via at the current
  that the partition's own run draws there, and passes on C1 in both
  revisions. Its row has left ``signoff/pending``
  (`2026-12-21-feed-via-currents.rst`_).
* The plan, the integration notes and the table of release 1.0 state the
  macro power that the drop analysis carries, and give the slice's power
  both as carried and at the specification's macro figures (``make
  macro-power``, `2026-12-21-macro-power.rst`_).
* The plan's sizes derive from the cell counts and area of the synthesis at
  commit 7340f44 in place of the estimates.
* Releases are named by commit.

At commit 592c8a0, which names release 1.0.1, ``.ci/run`` passed its 11
steps.


Release 1.0
-----------

Release 1.0 is commit 43a1c8f, the 900 MHz layout of run C1. Its RTL,
constraints and flow are those of run C1 (commit 623d31e), and the commits
after C1 change documents, run records, the pending list, the pin-order bad
case and which SDC files ``make handoff`` collects.

Release 1.0 at 900 MHz (run C1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Target
     - Limit
     - Measured
     - Run
   * - ``clk`` period, routed partitions, SS, sign-off
     - 1.111 ns
     - ingress +68.2 ps (rst_n to rx_credit[1]; +74.8 ps on the input gnt_output[0]), crossbar +1.1 ps (sel_strobe to select_valid_q[2])
     - C1
   * - hold, routed partitions, SS / FF, sign-off
     - no violation
     - ingress +26.5 / +6.0 ps; crossbar +48.3 / +15.6 ps
     - C1
   * - ``clk`` and ``aclk``, top, sign-off, on the partitions' views
     - 1.111 and 2.222 ns
     - setup +39.4 / +81.3 / +104.3 ps SS/TT/FF in func, +158.7 / +267.2 / +330.5 ps in shift; hold +43.1 / +30.4 / +17.9 ps SS/TT/FF in both modes (FF at spine_req_output_q[3] to u_allocator.request_output[3])
     - C1
   * - flat timing, final netlists and SPEF of all levels
     - no violation
     - base: setup +39.4 ps func and +143.4 ps shift at SS, hold +26.5 ps SS and +4.3 ps FF; ECO: setup +3.6 and +173.8 ps, hold +26.5 and +5.5 ps
     - C1, ``make flat-timing flat-timing-eco``
   * - ECO revision, top, sign-off
     - both revisions pass sign-off
     - every check passes but the ir tool row (SIGNOFF OPEN, as the base); setup +3.6 / +80.9 / +104.0 ps SS/TT/FF in func (after 25 Vt swaps), +185.2 ps SS in shift; hold +41.6 / +26.6 / +10.9 ps SS/TT/FF; equiv, rtl, gatesim and frozen pass; DRC 0; 240.7 mW
     - C1
   * - ECO cells added or moved
     - at most 300
     - 277 added (8 flags, 269 gates), 0 moved, 27 resized by Vt swaps ([frozen] passes)
     - C1
   * - allocator step, placed, SS (R12)
     - one cycle
     - base +267.9 ps, ECO +198.4 ps of slack
     - P4
   * - throughput per port
     - at least 57.6 Gb/s
     - 57.606 Gb/s
     - bench, ``+test=workload``
   * - grants against the reference model
     - every grant matches
     - 9 base and 10 ECO runs pass; ``+test=unicast`` 20 of 20 seeds
     - bench
   * - starting utilization
     - ingress 54%, crossbar 46%
     - ingress 56.5%, crossbar 47.5% at floorplan, with scan
     - P4
   * - utilization, routed
     - -
     - ingress 59.3%, crossbar 53.9%, top 73.6% (the flow's final reports)
     - C1
   * - cells
     - the specification's estimates ingress 20,000, crossbar 19,000, top 14,000 (ceilings twice these)
     - ingress 18,663, crossbar 15,582, top 14,693 (the patched RTL, synthesized as the ECO's reference, 14,447); the plan's sizes derive from these
     - synthesis at 7340f44 (P4), the same in C1
   * - SLVT share
     - at most 32%
     - top 8.6% (1,629 of 18,887 cells), ECO 10.0% (1,913 of 19,164), partitions 0%, 1.3% overall of 123,364 cells on the final databases (1.6% with the ECO)
     - C1, ``make utilization UTILIZATION_SOURCE=7_final``
   * - slew, routed
     - 320 ps (kit)
     - none over at any level (top worst 307.0 ps, ECO 278.7 ps, ingress 292.4 ps, crossbar 254.8 ps, all at SS)
     - C1
   * - global route overflow
     - 0
     - ingress 0, crossbar 0, top 0
     - C1
   * - router and DRC violations
     - 0
     - 0 and 0 at every level and in the ECO (deck's judged rules, on the windows that sign-off draws; 62,177 stock markers at the top in rules not judged)
     - C1
   * - static IR drop
     - 3% per rail (1.5% a level)
     - ingress VDD 0.76%, VSS 0.64%; crossbar VDD 1.25%, VSS 0.82%, each fed at the top's M7 vias over it (R14); top's own cells VDD 0.39%, VSS 0.46%; top at the feed vias under the partitions' own feed currents VDD 0.30%, VSS 0.28% over the crossbar, 1.56% and 1.10% with the crossbar's own drop (``make ir-split``); sign-off's check reads 4.36% and 2.10% at the crossbar's single node, a tool row
     - C1
   * - power, TT, workload
     - -
     - as sign-off's power check carries it: ingress 22.87 mW, crossbar 142.7 mW, top 240.7 mW with the partitions, both revisions, each at its own run's power; each macro carries its typical Liberty power plus the limits' ``macro_mw`` (the specification's 6 and 3 mW), 8.57 mW a ``fakeram_256x128`` and 7.98 mW a ``fakeregfile_128x64``. With the specification's macro figures alone: ingress 17.72 mW, crossbar 63.03 mW, top 140.4 mW (``make macro-power``). Estimates on typical-only memory views; the chip budgets 240.7 mW (doc/integration.rst, section Supplies)
     - C1
   * - port skew at port registers
     - 5% of the period
     - ingress 25.5 ps, crossbar 42.0 ps, top 22.4 ps (``clk``) and 1.1 ps (``aclk``) (limit 55.6 and 111.1 ps); clock slew at TT: ingress 26.9 ps, crossbar 50.0 ps, top 34.6 ps (limit 60)
     - C1
   * - die outline
     - the specification's goals
     - ingress 108.864 x 91.26 um (9,934.9 um²), crossbar 314.496 x 48.06 um (15,114.7 um²), top 478.656 x 166.86 um (79,868.5 um², goal 80,685.49), channels 10.368 um (at most 12)
     - C1, ``make check-floorplan-eider_xbar``
   * - grant to first beat in the output buffer, uncontended (R9)
     - at most 10 cycles
     - 8 cycles from the grant register on every output and plane; 9 to 17 from the engine's decision, by walk position
     - ``make latency``
   * - control outputs after reset
     - never unknown
     - none unknown in a four-state run, on the RTL and on the final netlists of both revisions
     - ``make reset-known``, C1
   * - scan chains
     - every chain shifts
     - every chain flushed: ingress 4 of 4, crossbar 4 of 4, top 24 of 24 in both revisions
     - C1, ``make scan-flush-LEVEL``
   * - line and branch coverage
     - 90%
     - 100% and 100%, base and ECO tops and both partitions
     - ``make coverage``
   * - mutants
     - every mutant killed
     - top 30 of 30 and 20 of 20 control mutants (landing checks); crossbar 29 of 30 and 20 of 20, ingress 30 of 30 and 19 of 20, after the tests for survivors 10, 24 and 28. Crossbar 12 (a buffer RAM's read held at 1) changes ``tx_data[127:64]`` and ``tx_par[7:4]`` only in cycles in which ``tx_valid[1]`` is 0, after a cycle with ``test_mode`` at 1, and the specification leaves both undefined there: proved with data compared while valid and ``test_mode`` free, and with every output in every cycle in functional mode. Ingress 98 (the ``held_q`` clear on beats 1 to 7 instead of beat 0) changes no output of ``ingress_receive`` (proved). ``held_q`` hands a dropped cell's entry to the next cell when that cell's beat 0 comes after the one-cycle drop flag, and ``allocate`` reads it only at beat 0. The same comparison at the partition's outputs is undecided after 28 min (``make formal-ingress98-partition``). No test is written for either
     - ``signoff run --only bench,mutants,coverage`` at 4051f6e; ``make formal-mutants`` (runs/2026-12-21-mutant-proofs.rst)

P4 is placement at commit 7340f44. C1 is the clean ``make signoff`` of the
table. The partitions were built at 294477c, and every sign-off run, the top
and the ECO from their global route and route stages, and every project
check ran at 623d31e (`2026-12-21-clean-signoff.rst`_), in 1 h 24 min from
that start, after 1 h 10 min for the partitions. C1's sign-off verdicts and
figures are in ``signoff.csv`` as of commit 43a1c8f, and the file now holds
C5's. The top's earlier runs (T1 to T7, E1 to E3) used the first outline,
483.84 um wide.

Closed at release 1.0 (C1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Specification, interface, integration notes and design review (doc/),
  with the review cases R18 to R21.
* Reference model and self-checking testbench, base and ECO revision, with
  the mutant run. The unicast run fills an output for every seed.
* Synthesis, floorplan, power grid, placement and scan of every level, with
  the project's flush check. The outline is at the specification's area
  goals, with 10.368 um channels.
* Clock tree, routing, fill, extraction and GDS of every level, the whole
  sign-off of every level in one clean ``make signoff`` (C1), and SIGNOFF
  PASS of both partitions.
* The top's port buffers at the partitions' pins, its straps to the rails
  on the partitions' halo edges, its slew margin of 30% at global route,
  and the guides at the crossbar's west pins copied out of its obstructions
  (C1).
* The crossbar's slew, hold and port buffers, repaired before routing.
* Line and branch coverage of the benches in the landing checks.
* The project's own checks of the four-state reset state and of the
  grant-to-write latency, each run on the RTL in the landing checks. The
  four-state reset on the final netlists, flat timing, the SLVT share, the
  floorplan checks and the scan flush of every chain on the final databases
  of both revisions (C1). The drop split at the top's own cells and at the
  feed vias under the partitions' own currents, in both revisions (C1's
  output, ``make ir-split``).
* The top's hold on the routed wires, fixed by Vt swaps that move no cell
  and change no wire where needed (none needed in C1).
* RTL freeze.
* The ECO revision as a script on the routed base top, with its RTL patch,
  its check against the resynthesized RTL before routing, its setup and
  hold fixed by Vt swaps, and its sign-off (C1).
* Formal proofs of the two surviving mutants (``make formal-mutants``).

Hand-off and release check of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` after ``make signoff`` builds the hand-off in
``build/handoff/``. On C1's build, at one grade, it took 32 to 36 min with
every check passing. The views of both revisions were equal in pins and
arcs, the standalone SDC within 1 ps of sign-off at every mode and corner
of every level, and the pin-order view in the neighbor's order in both
revisions (``handoff/c1-base.rst`` and ``handoff/c1-eco.rst``). The
1.0 GHz SDC and reports were added for release 1.1.


``signoff run --release`` ran on C1's build at commit 8a5f49d. Release 1.0
differs from it only in documents, records, the pin-order bad case and the
files that ``make handoff`` collects, and the command was not run again for
release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Outcome
   * - ``ingress``
     - SIGNOFF PASS, 29 passed (lock included)
   * - ``crossbar``
     - SIGNOFF PASS, 29 passed (lock included)
   * - ``eider_xbar``, base
     - SIGNOFF FAIL, 29 passed, failed: ir (the tool row; a release admits no open item)
   * - ``eider_xbar``, ECO
     - SIGNOFF FAIL, 30 passed, failed: ir (the same row)

Not signed off: both revisions of the top. Sign-off's drop analysis ties
each partition's whole current to a single node, which reads 4.36% (VDD)
and 2.10% (VSS) at the crossbar, over the top's 1.5%. It is a tool row in
``signoff/pending``, and a release admits no open item. The project's split
of the drop, which stands in for it, passes at the top's own cells (0.39%
and 0.46%) and at the feed vias under the partitions' own feed currents
(0.30% and 0.28% over the crossbar). The memory views are typical only, so
paths through the SRAMs and the macros' power are estimates (*eider-xbar
integration notes*, section Views).


Landing checks
--------------

At commit 08570b0, ``.ci/run`` from a clean clone with an empty HOME passed
its 13 steps in 4 min 56 s. At 592c8a0, which names release 1.0.1, it
passed its 11 steps.

.. _runs.rst: runs.rst
.. _2026-12-21-clean-signoff.rst: 2026-12-21-clean-signoff.rst
.. _2026-12-21-feed-via-currents.rst: 2026-12-21-feed-via-currents.rst
.. _2026-12-21-macro-power.rst: 2026-12-21-macro-power.rst
.. _2026-12-22-1ghz-paths.rst: 2026-12-22-1ghz-paths.rst
.. _2026-12-22-eco-restructure.rst: 2026-12-22-eco-restructure.rst
.. _2026-12-22-closing-1ghz.rst: 2026-12-22-closing-1ghz.rst
.. _2026-12-22-release-1.1.rst: 2026-12-22-release-1.1.rst

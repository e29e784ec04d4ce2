ECO past the base's repeaters (E10 to E12), clean run C5, release 1.1
=====================================================================

The clean run C4 (runs/2026-12-22-closing-1ghz.rst) left one miss that was
not a tool row: the ECO revision at 1.0 GHz, -9.3 ps at SS on six paths,
all through the base's ``wire1134`` and two repeaters after it. This record
gives the three trials of the fix, on a base top built again on a new
machine, and the clean run C5 that builds every level at one commit and
signs off both grades.

The trial base
--------------

The machine of C4 was replaced, and its build went with it. The base was
built again with ``make signoff`` in the working checkout at a555392
(whose flow for ingress, crossbar and the base top is C4's, 65dddce), from
an empty build folder, 16:05:46 to 17:31:27: ingress in 34 min 34 s,
crossbar in 51 min 41 s (side by side, on a machine shared with another
build from 16:48), the base top in 34 min. Its sign-off runs were stopped
unfinished, since C5 makes them; only its ECO stage was read.

Trials
------

E10, commit 6e60269. A plain buffer that takes a changed register's value
to functional loads and to a scan-only branch no longer moves: it stays on
the frozen value with its branch, and each of its functional loads moves to
the changed value, past every plain buffer that drives exactly one load
within 10 um of it. In C4 the ECO had moved ``wire1134`` itself and put
its scan branch back on the frozen value, which left the changed
``request1_open`` of input 1 behind 59 ps of buffers. The stage's log::

    buffer wire1134 kept on _01295_ with its scan branch
    repeater load_slew1133 passed to load_slew1038/A
    repeater load_slew1038 passed to _14402_/B
    _01295_: 1 loads moved to eco_input1_request1_open_net

The changed netlist passed its check against the resynthesized RTL (4,994
points on eight sets of states, none differ), and the detailed route
stopped at its start: ``[ERROR DRT-0222] Pin load_slew1038/Y is not visited
by any guide``. The passed repeater's output net kept only its driver, and
the global router gives no guide to such a net.

E11, commit 23f3583. The output net of a passed repeater is removed, and
the cell's output stays open (the cell keeps its place, as the base's
placement is frozen). Detailed route 0 violations, 0 antenna violations,
275 cells added, none for hold. The fix stage read setup -90.6 ps at SS
(TNS -4,732.1 ps; C4 -99.8 ps) before its swaps and hold +10.2 ps at FF,
and stopped after 17 Vt swaps at +0.1 ps, since a path counted as failing
only below 0.

E12, commit 76351bf. The fix stage's swaps go on to 5 ps of setup slack on
allocator paths, where hold allows. On E11's route: 21 swaps, setup +5.3
ps at SS, hold +10.2 ps at FF (the stage's own reports, both corners in one
session). Read further on E12's database:

* ``make scan-flush-eider_xbar_eco``: 24 of 24 chains flush (20: 835, 21:
  837, 22: 842 shifts on ``clk``, 23: 68 on ``aclk``).
* ``signoff run signoff/eider_xbar_1ghz.toml -D variant=eco --only
  slack,frozen`` (its own output folder): ``frozen`` passes (7 of 7
  items), and ``slack`` reads setup +5.26 ps at SS and hold +10.2 ps at FF.
  Its one failed item was the pending row of C4's miss, since nothing fails
  under it any more; the row left signoff/pending at 503b8ec.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ECO at 1.0 GHz, SS
     - C4 (65dddce)
     - E11 (23f3583)
     - E12 (76351bf)
     - C5 (503b8ec)
   * - setup before the swaps (flow)
     - -99.8 ps
     - -90.6 ps
     - -90.6 ps
     - -90.6 ps
   * - Vt swaps
     - 75
     - 17
     - 21
     - 21
   * - setup after the swaps (flow)
     - -9.3 ps
     - +0.1 ps
     - +5.3 ps
     - +5.3 ps
   * - setup, sign-off
     - -9.323 ps
     - not run
     - +5.26 ps (``--only``)
     - +5.3 ps
   * - hold at FF, sign-off
     - +10.6 ps
     - not run
     - +10.2 ps (``--only``)
     - +10.2 ps

E12's worst path at SS in sign-off's report, now outside ``wire1134``'s
net::

    121.8  519.7 ^ u_allocator.g_input[7].u_input.won$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     36.3  556.0 v eco_input7_favored0/Y (NOR3x2_ASAP7_75t_SL)
     76.3  632.3 v eco_any_favored0_1_other1/Y (OR4x2_ASAP7_75t_SL)
     56.0  688.4 v eco_input0_request1_open_withheld/Y (AO221x1_ASAP7_75t_SL)
     29.3  717.6 v eco_input0_request1_open/Y (AO221x1_ASAP7_75t_SL)
     30.7  748.3 v _14381_/Y (OR3x1_ASAP7_75t_SL)
     ...
      5.3   slack (MET), endpoint u_allocator.selection_input[0][14]

with the launching leaf at 397.9 ps, the capturing one at 324.6 ps (in the
next cycle) and 33.4 ps of common path.

Clean run C5
------------

C5 is one ``make signoff`` at 503b8ec from a fresh clone with an empty
build folder, 18:23:37 to 20:59:12 (2 h 35 min 35 s; ingress 32 min and
crossbar 50 min side by side, the base top 28 min, the ECO 23 min, the
project's checks 26 min). Three earlier starts of it were stopped
and their folders removed: at 6e60269 (16:48 to 17:50, when E10 stopped in
detailed route), at 23f3583 (17:51 to 18:13, for E12's margin) and at
76351bf (18:13 to 18:23, when E12 showed that the pending row of C4's miss
would fail sign-off). None of them reached a sign-off run of a top.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - 900 MHz
     - 1.0 GHz
   * - ingress
     - SIGNOFF PASS, 27 passed; setup +62.5, hold +15.3 (FF)
     - SIGNOFF PASS, 27 passed; setup +16.0, hold +15.3
   * - crossbar
     - SIGNOFF PASS, 27 passed; setup +140.5, hold +13.1
     - SIGNOFF PASS, 27 passed; setup +81.6, hold +13.1
   * - top, base
     - SIGNOFF OPEN, 27 passed, open: ir; setup +216.0, hold +10.8
     - SIGNOFF OPEN, 27 passed, open: ir; setup +105.0, hold +10.8
   * - top, ECO
     - SIGNOFF OPEN, 28 passed, open: ir; setup +116.3, hold +10.2
     - SIGNOFF OPEN, 28 passed, open: ir; setup +5.3, hold +10.2

Setup is func at SS and hold func at FF, in ps, from runs/signoff.csv
(C5). No setup or hold slack is negative in any mode, corner or grade, so
every TNS is 0. The ir items are the tool rows of signoff/pending: the
node reads 4.35% (VDD) and 2.09% (VSS) at 900 MHz and 4.66% and 2.25% at
1.0 GHz at the crossbar, as before.

The project's checks after the sign-off runs all passed:

* ``make flat-timing`` and its ECO and 1.0 GHz variants, setup func SS /
  hold func FF: base +147.1 / +7.2 (900 MHz) and +36.1 / +7.2 (1.0 GHz);
  ECO +116.3 / +6.6 and +5.3 / +6.6. Shift at SS: base +216.8 and +105.8,
  ECO +205.7 and +94.7.
* ``make ir-split`` (four variants): the top's own cells VDD 0.40% / VSS
  0.41% (900 MHz) and 0.45% / 0.46% (1.0 GHz); the crossbar's feed vias
  with its own drop 1.54% / 1.11% and 1.70% / 1.22%.
* ``make utilization`` on the final databases: SLVT 11.21% of the top's
  logic cells (2,136 of 19,060), 12.49% of the ECO's (2,414 of 19,335),
  none in the partitions, 1.59% overall and 1.80% with the ECO.
* Four-state reset on the final netlists of both revisions, latency (32
  rows, every grant 8 cycles to the buffer), the AXI4-Lite split writes (13
  of 13 scenarios), ``make ir-nodes``, the partitions' feed points
  unchanged, the floorplan checks of the three levels.
* Scan flush of every chain: ingress and crossbar 4 of 4 each (919; 744,
  745, 744, 745), the base top 24 of 24 (top chains 835, 835, 836 and the
  ``aclk`` chain 68) and the ECO 24 of 24 (835, 837, 842 and 68).

The ECO stage of C5 repeats E12: 275 cells added, none for hold, 0 route
and antenna violations, setup -90.6 ps before the swaps, 21 swaps, +5.3 ps
after, hold +10.2 ps. Its worst path is E12's above.

Hand-off of C5
--------------

``make handoff`` ran twice on C5's build, from the clone of C5 brought
forward to the commit that runs the hand-off's three parts side by side
(0e769db; none of the level's stages or sign-off inputs changed, and make
rebuilt no stage).

H1, at 0e769db, 21:01 to 21:30:30 (29 min): the views of both revisions
equal in the LEF (10,974 lines) and in 1,317 pins and 1,929 arcs at SS, TT
and FF; the pin-order view of both revisions in the neighbor's order, and
the two equal in 1,847 rows; both revisions' LEF and pin order equal to
release 1.0's in all 1,298 pins (``make release-pins``); the standalone
SDC of ingress and both top revisions within 1 ps of sign-off at every mode
and corner of both grades. The crossbar's failed in shift mode at both
grades: hold 41.9 / 29.8 / 18.1 ps at SS / TT / FF against sign-off's 29.0 /
25.3 / 13.1. Its port budgets counted from another register: with
``test_mode`` at 1 every clock gate's enable is held at 1, OpenSTA then
passes no edge through the gate, and the gated registers drop out of the
mean clock arrival that the constraints measure, while sign-off's shift
runs keep the functional mode's register at each corner (the crossbar's at
SS: ``u_input6.data_q[18]`` in sign-off, ``u_output0.u_egress.u_order.
entries_q[11]`` in the hand-off SDC). The ingress's shift SDC had the same
difference and passed its check by chance of equal slack.

The fix (a789a64): the shift SDC takes each clock's reference register from
the functional SDC of its corner and grade. The crossbar's SDC written
again and checked at both grades then passed, every figure within 1 ps of
sign-off.

H2, at a789a64, 21:38:48 to 22:07:47 (29 min), every part passed: the
views of both revisions equal (LEF, and 1,317 pins and 1,929 arcs at each
corner), the pin-order view in the neighbor's order in both revisions and
equal between them, the LEF and pin order of both revisions equal to
release 1.0's in all 1,298 pins, and the standalone SDC of all four levels
at both grades within 1 ps of sign-off at every mode and corner. The
hand-off folder holds, for each revision of the top, GDS, netlist, SPEF,
LEF, Liberty at SS, TT and FF, SDC per mode, corner and grade and the
reports of both grades, and for each partition the same views (runs/handoff/c5.rst
gives the timing tables of the reports).

Metal-only ECO revision: refinement on extracted base wires, runs C9 and C10
===========================================================================

Run C8 (``2026-12-23-eco-yield.rst``) built the metal-only ECO revision
with the revised rule and read -80.2 ps of setup at SS at 1.0 GHz (195
endpoints, -5,131 ps in all), where C7 had read -75.8 ps with the first
rule. The rule maps onto fewer gates (122 against 147) with the same depth
from a register to the pick, so the loss came from which spares carry the
patch and where they sit, which the edit stage's timing-driven refinement
decides.

Cause
-----

C8's refinement judged each move with placement parasitics on every net of
the top. Read on C8's own routed database, that estimate put the worst
path at -11.6 ps where the extracted wires give -80.2 ps. Two errors add
up:

* The base's nets, the clock tree among them, are routed, and the
  estimate moves their figures: at the clock pin of input 4's flag the
  clock reads 467.8 ps estimated against 404.4 ps extracted, and at
  ``hit0_open`` of input 0, the worst path's endpoint, 372.8 ps against
  334.5 ps.
* The changed nets are estimated too light. With the extracted base
  (``7_final.spef``) and only the 258 changed nets estimated, the worst
  path reads -3.0 ps; the four patch nets on it carry 5.1, 6.1, 11.9 and
  7.8 fF estimated against 6.9, 8.0, 14.2 and 8.9 fF routed, on wires 1.15
  to 1.35 times their half perimeter, and the small drives on them
  (NOR2xp33 and AOI22xp5) turn that into 105 and 102 ps where the estimate
  gave 77 and 80 ps.

The refinement therefore stopped at a layout that it read as 11.5 ps short
and that missed by 80.2 ps, and it kept a NOR2xp33 at the favored term of
input 4, whose load it underrated by the largest share of the four patch
nets on that path.

The slack through each of the 16 requests, C8's routed database, 1.0 GHz,
SS (ps; engine 0 inputs 0 to 7, then engine 1), with the changed nets
re-estimated at scaled wire resistance R and capacitance C over the
extracted base:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - engine 0
     - engine 1
   * - extracted (sign-off)
     - 5 10 9 -2 1 13 6 23
     - -60 -76 -50 -47 -74 -80 -66 -47
   * - changed nets at R x1.0, C x1.0
     - 47 50 56 32 36 63 59 76
     - 13 2 21 23 2 -3 3 21
   * - changed nets at R x1.0, C x1.3
     - 8 10 13 -4 0 21 12 28
     - -48 -60 -40 -37 -61 -67 -52 -35
   * - changed nets at R x1.5, C x1.3
     - 1 7 4 -6 -2 17 3 19
     - -54 -67 -46 -45 -69 -77 -60 -44
   * - changed nets at R x2.0, C x1.3
     - -8 -2 -6 -13 -5 9 -7 9
     - -61 -75 -53 -54 -78 -87 -69 -53

At R x1.5 and C x1.3 every request reads within 9 ps of the extracted
figure and in the same order, so the refinement uses those factors.

Mend
----

The edit stage (``flow/eider_xbar_metal/edit.tcl``, section timing-driven
refinement) now:

* reads the base's extracted parasitics and estimates only the changed
  nets, at 1.5 times the signal wire resistance and 1.3 times its
  capacitance, re-estimating the nets of each cell that a trial touches;
* scores a layout by the worst setup slack at SS under the build's 1.0 GHz
  constraints and the sum of negative slacks over the failing endpoints'
  paths (only paths through the change fail there);
* takes the patch cells and flags on the paths to the 60 worst failing
  endpoints, worst first, and tries for each a move to a free spare of its
  family within 40 um (the 16 nearest) or a trade of spares with another
  patch cell of its family within 40 um (the 8 nearest); a trial is kept
  where the worst slack rises by more than 0.5 ps, or holds and the sum
  rises by more than 1 ps, and each kept trial starts a new round.

The rule, the base, the spare pool, the mapping (``scripts/eco_spares.py``)
and the assignment stage are unchanged, and no cell is added or moved. The
tool's own running total of negative slack drifted from a full update by
over 500 ps during a trial (trial A5 below printed -605.2 ps incrementally
against -39.7 ps after a full update), while the worst slack held; the sum
is therefore taken over the failing endpoints' paths, and the stage prints
both its incremental and its fully updated score at the end. In C9 they
agree (-14.5 / -39.7 ps).

Trials
------

Both trials ran the edit, route, fix and final stages on C8's base (copied
build, the same database as C8's), read here with the project's path script
on the extracted wires at 1.0 GHz.

.. list-table:: Setup at SS, 1.0 GHz, metal-only revision
   :header-rows: 1

   * - Trial
     - Refinement
     - Refinement's own reading
     - Global route (edit stage)
     - Routed and extracted
   * - C8 (A3's refinement)
     - placement parasitics on every net, worst path only, moves within
       20 um; 10 moves
     - -11.5 ps
     - -24.7 ps
     - -80.2 ps, 195 endpoints, -5,131 ps
   * - A4
     - the mend with moves and trades within 25 um (12 and 6 nearest),
       the sum read from the tool's running total; 19 moves, 27 trades,
       1,768 trials, 922 s
     - -15.0 ps
     - +32.7 ps
     - -23.8 ps, 46 endpoints, -307.6 ps
   * - A5
     - the same within 40 um (16 and 8 nearest); 23 moves, 33 trades,
       2,989 trials, 1,583 s
     - -14.5 ps
     - +31.9 ps
     - -21.5 ps, -171.0 ps
   * - C9 (6230248)
     - A5 with the sum taken over the failing paths; the same 56 moves and
       trades as A5, and the same netlist
     - -14.5 ps
     - +31.9 ps
     - -21.5 ps, -171.0 ps

The refinement now reads 6 to 9 ps above the routed result, where C8's read
69 ps above it. At the global route the stage still reads over 50 ps high
(+31.9 against -21.5 ps); that figure only reports the stage and decides
nothing.

In C9 the worst path starts at ``hit1`` of input 7 (SDFHx1 SLVT, 102 ps
clock to QN, 11 loads) and passes the favored term (NOR2x1 SLVT, 55 ps),
the OR of engine 1's favored terms (AOI22xp5 SLVT, 100 ps; NAND4xp75 SLVT,
71 ps) and the request (OAI21x1 SLVT, 59 ps) into arbiter 1, and ends at
``count[0][5]`` of input 3: 285 ps in the four patch gates, against 357 ps
in C8. Engine 0's worst request reads -14.8 ps, on a path from input 4's
flag through a NOR2xp33 in input 6's cluster and an AOI22xp5 (LVT), which
the all-layer revision takes to SLVT.

Run C9
------

C9 is C8's partitions and base top (a fresh clone of 2a8ffc6, the build
copied) with both ECO revisions built at 6230248: ``make
gds-eider_xbar_metal`` (assign, edit, route, fix, final and GDS; the
refinement took 29 min 27 s) and ``make gds-eider_xbar_eco`` (3 min). The
partitions' and the base top's sign-off runs are C8's, whose inputs are
those of 6230248. Both ECO revisions were signed off at 6230248 at both
grades, at most three top runs at a time.

.. list-table:: C9 sign-off of the ECO revisions (setup at SS and hold at FF, functional mode, ps)
   :header-rows: 1

   * - Level
     - 900 MHz
     - 1.0 GHz
   * - metal-only ECO
     - SIGNOFF OPEN, 27 passed, open: frozen, ir; setup +89.5, hold +5.9
     - SIGNOFF OPEN, 26 passed, open: frozen, ir, slack; setup -21.5 (25 of
       7,002 endpoints, -171 in all), hold +5.9
   * - all-layer ECO
     - not read (below)
     - SIGNOFF OPEN, 28 passed, open: ir; setup +1.7, hold +5.9

Against C8 the metal-only revision gains 58.7 ps at SS at both grades
(900 MHz +30.8 to +89.5 ps, 1.0 GHz -80.2 to -21.5 ps), and hold at FF
reads +5.9 ps against +6.0 ps. Both revisions pass equivalence with the
patched RTL (6 of 6 items) and the ECO bench on their netlists (15 of 15
runs, ``+test=stopped_receiver`` among them), and crossings (6 of 6 items).
The frozen check counts 290 VIA12 changes under M1 (C8: 283), and ``make
mask-diff`` finds M1 with 118 more shapes and 0.070 um² of XOR area, every
layer below it the same and V1 to M7 changed. The ir rows read as in C8
(VDD 4.34% and 4.65% at the crossbar's node) and stay open on their tool
rows.

The first sign-off runs of the metal-only revision failed ``levels`` and
counted no partition power: ``make gds-eider_xbar_metal`` had written the
partitions' GDS again in the copied build (the checkout's ``flow/gds.py``
is newer than the copied files), and the new files differ from those that
the partitions' runs judged in their header dates. With C8's partition GDS
put back, the runs above passed ``levels`` and counted each partition's
own power. A first 900 MHz run of the all-layer revision was stopped by
the machine's memory with four top runs at once; its second run was cut
off when the machine stopped, and C9's build was lost with the machine.
No hand-off was run on C9.

The metal-only revision uses 130 spares (122 gates and 8 flops: 100 in the
input clusters, 26 in the pick clusters and 4 in the fence grid; C8 25 and
5), and leaves 276, with no hold spare (0 endpoints under 5 ps at FF on the
extracted wires); its edit stage changed 267 nets and compared 4,994 points
with 0 differing, and the detailed route of the changed nets left 0
violations. The all-layer revision takes 12 Vt swaps (C8: 129) from -21.5 to
+1.7 ps at 1.0 GHz, with hold at FF unchanged at +5.9 ps.

Both revisions flush all 24 chains (``make scan-flush-eider_xbar_metal``
and ``scan-flush-eider_xbar_eco``), pass the four-state reset check on
their netlists, and read flat timing of +89.5 / +3.3 ps (metal-only) and
+112.7 / +3.3 ps (all-layer) at 900 MHz, and -21.5 (FAIL) / +3.3 and
+1.7 / +3.3 ps at 1.0 GHz. ``make ir-split`` passes for the metal-only
revision at both grades and for the all-layer one at 1.0 GHz (its 900 MHz
run was not made), and the SLVT share of the slice is 1.34% (metal-only) and
1.35% (all-layer).


Run C10
-------

C10 is ``make signoff`` and then ``make handoff`` from a fresh clone of
6230248 with an empty build folder, on a new machine, at the thread counts
that the flow pins. ``make signoff`` ran from 05:56:45 to 09:45:35 (3 h 49 min):
ingress to GDS and views in 41 min, the crossbar in 1 h 10 min (both side
by side), the base top in 29 min, the metal-only revision in 51 min (its
refinement 2,082 s) and the all-layer revision in 3 min. Every figure that
``runs/signoff.csv`` records for the partitions and the base top equals
C8's, and every figure of the ECO revisions equals C9's: the refinement
made the same 23 moves and 33 trades in 2,989 trials and read -14.5 /
-39.7 ps, and the frozen check counts the same 290 VIA12 changes.

.. list-table:: C10 sign-off (setup at SS and hold at FF, functional mode, ps)
   :header-rows: 1

   * - Level
     - 900 MHz
     - 1.0 GHz
   * - ingress
     - SIGNOFF PASS, 27 passed; setup +92.3, hold +8.1
     - SIGNOFF PASS, 27 passed; setup +22.3, hold +8.1
   * - crossbar
     - SIGNOFF PASS, 27 passed; setup +150.6, hold +7.6
     - SIGNOFF PASS, 27 passed; setup +99.0, hold +7.6
   * - base top
     - SIGNOFF OPEN, 27 passed, open: ir; setup +221.6, hold +6.1
     - SIGNOFF OPEN, 27 passed, open: ir; setup +110.6, hold +6.1
   * - metal-only ECO
     - SIGNOFF OPEN, 27 passed, open: frozen, ir; setup +89.5, hold +5.9
     - SIGNOFF OPEN, 26 passed, open: frozen, ir, slack; setup -21.5 (25 of
       7,002 endpoints, -171 in all), hold +5.9
   * - all-layer ECO
     - SIGNOFF OPEN, 28 passed, open: ir; setup +112.7, hold +5.9
     - SIGNOFF OPEN, 28 passed, open: ir; setup +1.7, hold +5.9

The sign-off runs of the four ECO revisions' grades started within 3 min
of each other, and with four top-level runs at once the machine's memory
(48 GB, 45.3 GB in use at the peak) ended the 900 MHz run of the
metal-only revision at its ir check. That run was made again by hand with
the same command once the other three had ended (08:56 to 09:27), and its
figures are those above. ``make signoff`` now runs the ECO revisions' four
sign-off runs two at a time, after every level is built (``flow/signoff.mk``,
changed after C10; no run has been made with the new order).

The sign-off runs quote the open items' reasons of 6230248's
``signoff/pending``, which still gave C8's figures; the reasons were
brought to C10's figures after the run, with the same items.

The own checks of ``make signoff`` pass but for two listed misses: flat
timing of the metal-only revision at 1.0 GHz (-21.5 ps, -171.0 ps in all)
and ``make mask-diff`` (M1 drawing with 118 more shapes, 0.0696 um² of XOR
area; V1 to M7 differ, every layer below M1 is the same). Flat timing at SS
/ FF reads +167.8 / +3.3 ps for the base, +112.7 / +3.3 for the all-layer
and +89.5 / +3.3 for the metal-only revision at 900 MHz, and +56.8, +1.7
and -21.5 ps of setup at 1.0 GHz; the four-state reset check passes for
RTL and the three revisions' netlists; the SLVT share is 1.34% (base and
metal-only) and 1.35% (all-layer); ``make ir-split`` passes for the three
revisions at both grades; every level passes its floorplan check; and the
partitions flush 4 of 4 chains and each top revision 24 of 24. The slice
has 121,375 placed cells and 7,620 hold cells (1,539 in the top).

``signoff run --release`` on C10's build: ingress and crossbar SIGNOFF
PASS at both grades (28 passed). The tops were not run with it: with the
ir tool rows open they cannot pass.

``make handoff`` (H6) ran on C10's build right after ``make signoff``,
09:45:35 to 10:34:01 (48 min 26 s), with make rebuilding no stage. The
views of the three revisions are equal (VIEWS PASS), the standalone SDC of
the five levels pass against sign-off at both grades, the pin order and
the LEF pins of the three revisions equal release 1.0's in all 1,298 pins,
and the reports are written; it then fails on the metal-only revision's
changed-mask list (M1), as H5 did, and stops before it copies the
partitions' views into ``build/handoff/``.

Metal-only ECO revision (release 1.3)
=====================================

The ECO revision of release 1.2 is an all-layer change: 281 cells added and
35 Vt swaps on the base top, so it needs a mask set of its own. This record
takes the same change as a metal-only one (level ``eider_xbar_metal``), which
differs from its base only in the signal wiring of V1 and M2 to M7. It holds
the trial mapping of the change against the release 1.2 pool, the rebuilt
base top with the pool of ``doc/plan.rst`` (section Spare pool), the trials
of the metal-only stages, and the clean run C7 of release 1.3.

Trial mapping
-------------

``scripts/eco_trial_map.sh OUT [FAMILY...]`` synthesizes the change at its
cut points (``eco/allocator_cuts.v``, both engines' candidacies taken
high-true, ``INVERTED0`` and ``INVERTED1`` of 00) and maps it with ABC onto
the named families alone, LVT at SS, then prints the need per family. The
eight flags are flops and are counted apart.

.. list-table:: Need of the change per family against the pools
   :header-rows: 1

   * - Family
     - Need on the release 1.3 families
     - Release 1.3 pool
     - Need on the release 1.2 families
     - Release 1.2 pool
   * - INV
     - 25
     - 68
     - 42
     - 16
   * - NAND2
     - 31
     - 76
     - 82
     - 24
   * - NOR2
     - 15
     - 48
     - 44
     - 24
   * - NAND3
     - 1
     - 4
     - not in the pool
     - 0
   * - NOR3
     - 9
     - 16
     - not in the pool
     - 0
   * - NAND4
     - 18
     - 40
     - not in the pool
     - 0
   * - AOI21
     - 9
     - 26
     - not in the pool
     - 0
   * - OAI21
     - 32
     - 72
     - 41
     - 16
   * - AOI22
     - 7
     - 16
     - not in the pool
     - 0
   * - AO22, BUF, HB, NOR4, OAI22
     - 0
     - 0, 12, 8, 2, 2
     - 0
     - 16 AO22, 8 BUF
   * - gates
     - 147
     - 390
     - 209
     - 104
   * - flops (flags)
     - 8
     - 16 scan flops on ``clk``
     - 8
     - 16, unclocked and in no chain

Release 1.2's pool holds 104 gates of five families and 16 flops whose clock
pins are tied and that are in no chain. The change needs 209 gates on those
families, twice the pool, and NAND2, NOR2, INV and OAI21 each run out by a
factor of 2.6 to 3.4; its flops would need a clock from the tree and a scan
path, which a metal-only change cannot add. So the release 1.2 base cannot
take the change, and the base top is rebuilt as release 1.3 with the pool of
the plan: families and counts about twice the need, in loop clusters beside
each input's state registers and each arbiter, a fence grid and two spine
columns, SLVT and LVT at two drives, and 16 spare scan flops on ``clk`` in
the chains.

The rebuilt base
----------------

The base top of release 1.3 differs from C6's in the RTL attributes of
``doc/plan.rst`` (keep on the candidacy, grant, pop and reset nets, the
arbiter's hierarchy kept, the revision value from ``rtl/revision_ties.sv``),
none of which changes a function, and in the spare pool. Two trial bases
preceded it. S1 set the spares ``dont_touch`` in the floorplan, before the
power grid's global connection, and odb then left 1,016 spare supply pins
open, which sign-off's grid check found; the flow now sets them
``dont_touch`` after the grid (``flow/eider_xbar/spares.tcl``). S2 is the
flow of commit 3bba876, and the clean run C7 built the same base again with
the same figures. C6's top was rebuilt on C7's partitions at 27e8e36, with
the same 14,651 synthesized cells, 1,241 hold cells and fence, for the
comparison below and the hold census.

.. list-table:: Base top, C6 (release 1.2) and C7 (release 1.3), flow and sign-off
   :header-rows: 1

   * - Figure
     - C6
     - C7
   * - synthesized cells
     - 14,651
     - 14,030
   * - allocator fence
     - 144.1 x 17.8 um, 7,704 cells, 1,079 um², with 120 spares
     - 141.5 x 17.8 um, 6,988 cells, 1,025 um² and 34.2 um² of spares in
       it
   * - spare pool
     - 104 gates and 16 unclocked flops, in the fence
     - 524 cells, 41.3 um² (390 gates, 16 scan flops, 118 ties), 424 of
       them in loop clusters; and 64 revision ties, 2.8 um²
   * - standard-cell area
     - 2,427.7 um²
     - 2,449.0 um², 2,404.9 um² without the pool and the revision ties
   * - ``clk_regs`` sinks
     - 2,506
     - 2,522 (the 16 spare flops)
   * - top chains 20, 21, 22 and 23 (aclk)
     - 835, 835, 836, 68
     - 840, 841, 841, 68
   * - hold cells
     - 1,241
     - 1,539
   * - sign-off setup at SS, functional, 900 MHz / 1.0 GHz
     - +224.1 / +113.1 ps
     - +221.6 / +110.6 ps
   * - sign-off hold at FF
     - +6.8 ps
     - +6.1 ps
   * - power, 900 MHz / 1.0 GHz
     - 240.00 / 255.63 mW
     - 240.02 / 255.65 mW
   * - verdict at both grades
     - SIGNOFF OPEN, 27 passed, open on the ir tool row alone
     - SIGNOFF OPEN, 27 passed, open on the ir tool row alone

The rebuilt base meets release 1.2 in its verdict, area (C6 plus the pool)
and power, and misses it in three figures: 298 more hold cells, and setup
and hold slack 2.5 and 0.7 ps lower at SS and FF. ``scripts/hold_census.sh``'s
census (``scripts/hold_census.tcl``) of both tops places the extra hold
cells in the event counters (register links 73 to 177, scan links 301 to
392) and the allocator's inputs (register 104 to 159, scan 177 to 220); the
16 spare flops take 12 scan-link cells. In the event counters the capture
clock of a register link arrives 11.2 ps later on average (264.7 against
253.5 ps at FF), with the launch 4.5 ps later, so more links fall under the
top's margin. The tree was rebuilt over the 16 new sinks and a fence whose
placement moved; which change moved the counters' leaves was not found.
The ir row was run again under signoff 1.6d: VDD 4.34% and VSS 2.09% at
the crossbar's node (4.65% and 2.24% at 1.0 GHz), as in C6.

Metal-only stages
-----------------

``make gds-eider_xbar_metal`` runs the stages of ``doc/plan.rst`` (section
Metal-only ECO revision) on the base top's final database. Three attempts
placed the change on the spares; A1 and A2 ran on S1's base and A3 on S2's
and C7's.

.. list-table:: Attempts at the metal-only change (setup at SS, 1.0 GHz)
   :header-rows: 1

   * - Attempt
     - Assignment
     - Global route (edit stage)
     - Routed and extracted
   * - A1
     - each patch cell on the free spare of its family nearest its pins
     - not read
     - -178.6 ps, hold +6.1 ps (S1)
   * - A2
     - nearest true net for each flag, a quadratic fit of the patch cells
       to their pins with the grant and won drivers pinned, candidacy cut
       after its repeaters, widest gates first, LVT and small drives
       charged by distance
     - -113.6 ps (S1)
     - not routed
   * - A3
     - A2, and a patch cell on the worst path through the change moved to
       another free spare of its family within 20 um while that path gains
       over 0.5 ps with placement parasitics (6 moves; -136.9 to -16.1 ps
       by that estimate)
     - +2.2 ps (S1), -1.8 ps (S2, C7)
     - -71.9 ps, 127 endpoints, TNS -2,987.5 ps (C7 at 3bba876); -75.8 ps,
       262 endpoints, TNS -7,185 ps with the scan fix (C7 at deb4c44;
       sign-off reads the same)

A3's global-route estimate was 70 ps better than its routed wires. A fresh
session on the edit stage's database, with global-route parasitics
estimated there, reads -77.0 ps on the worst path, and placement
parasitics -16.1 ps; the difference between the edit stage's own reading
and the routed result was not traced further.

At 3bba876 the refinement moved a flag with the scan-link hold cells on
its old flop's output, and the scan flush of the final netlist found chain
21 broken; the edit stage now moves only the patch's loads (commit
deb4c44), and the metal-only and all-layer revisions on C7's base were built
again at that commit, with 5 refinement moves in place of 6 and 354 nets
changed. The figures below are those of deb4c44.

C7's change (A3) used 155 spares: 147 gates and 8 flops, of which 129 in the
input clusters, 22 in the pick clusters and 4 in the fence grid; 251 are
left, and no hold spare was needed (0 endpoints under 5 ps at FF on the
extracted wires). The detailed route of the changed nets
ended with 0 violations and 0 antenna violations, and the edit stage's
equivalence check compared 4,994 points with 0 differing; all 24 chains
flush. The worst path at 1.0 GHz starts at ``hit0_open`` of input 0
(SDFHx1 LVT, 102 ps clock to QN), passes four patch gates (NOR2xp33,
AOI22xp5, NAND4xp25 and OAI21x1, all SLVT; 74, 86, 145 and 82 ps, on
loads of 4 to 9 fF, the NAND4 at 267 ps of slew) into arbiter 0 and ends
at ``occupancy[0][34]``, 75.8 ps short; 262 endpoints miss. At 3bba876 the
worst path had started at the flag of input 4, launched from a leaf 70 ps
later than the capture's. Four small-drive patch gates in series on the
one-cycle loop are what limit it; the all-layer revision takes it back by
Vt swaps. At 900 MHz the same layout meets setup.

Changed masks
-------------

``make mask-diff`` compares the GDS of the base top and of the metal-only
revision layer by layer (``scripts/mask_diff.py``: flattened XOR in tiles).
On C7 (91 s), every layer below M1 is the same (well, fin, Gate, GCut,
Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT), and M1, V1, M2,
V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 differ; no pin or label layer
differs. M1 differs in 457 polygons, 0.086 um² in all: pieces 0.018 um wide
and up to 0.022 um tall where a new VIA12's M1 enclosure passes the end of
a pin, or where a removed one's did. The check fails, as the allowed list
starts at V1. Sign-off's frozen check counts 380 VIA12 changes under M1.
On the revision built again at deb4c44 (56 s) the same layers differ, M1 in
460 polygons (271 only in the revision, 189 only in the base), 0.087 um²,
and sign-off counts 387 VIA12 changes.
A metal-only change that keeps M1 needs every spare pin to carry its VIA12
and an M2 stub in the base, and the change's route to keep them, since the
detailed router makes its own access to a pin that it routes. Neither is
built. As a probe on a copy of C7's change, its detailed route was run with
the router's ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``,
which keeps a via's M1 enclosure inside the pin: the router stopped at once
with DRT-1231, no access point on pins of cells that the change does not
touch (``port_buffer3020/Y``, ``_19451_/A1`` and others), since the option
holds for every pin.

All-layer revision on the release 1.3 base
------------------------------------------

The all-layer script of release 1.2 (``flow/eider_xbar_eco/eco.tcl``) does
not apply to the rebuilt base. It first stopped at a kept net whose name
the database holds with escapes (``u_allocator.win0\[0\]``); with that
mended, its own check of the changed netlist against the patched RTL found
712 register next states differing and 9 points missing, since its masks on
the candidacy registers were written for a netlist in which synthesis had
merged the candidacy into the arbiter. The all-layer revision is therefore
built as the metal-only revision with the cells of its failing allocator
paths at the next faster Vt (``flow/eider_xbar_eco/swap.tcl``, with the
swap procedure of release 1.2's fix stage, ``swaps.tcl``): a Vt has the
same footprint and pins, so no cell is added or moved and no wire changes,
and only the implant layers and the cells' own layouts differ from the
metal-only revision. On C7's metal-only revision at 3bba876, 39 swaps
took setup at SS at 1.0 GHz from -71.9 to +7.1 ps in the flow; at deb4c44,
206 swaps took it from -75.8 to +5.9 ps, with hold at FF unchanged at
+6.0 ps. The release 1.2 script is kept and not run.

Run C7
------

C7 is ``make signoff`` from a fresh clone of 3bba876 with an empty build
folder, 07:29:06 to 10:23:41 (2 h 54 min): ingress to GDS and views in
33 min, the crossbar in 53 min, the base top in 24 min, the metal-only
revision in 40 min. The all-layer revision failed at its release 1.2
script (above), so ``make handoff`` stopped at once. On C7's build, the
checkout was then brought to deb4c44; make rebuilt the metal-only
revision from its edit stage (22 min) and the all-layer revision (3 min),
and rebuilt no other stage, and the four ECO sign-off runs were made again
(three of them twice: the first attempt, six top-level runs side by side
with two ``--release`` runs of the base top, was ended by the machine's
memory).

.. list-table:: C7 sign-off (setup at SS and hold at FF, functional mode, ps)
   :header-rows: 1

   * - Level
     - Commit
     - 900 MHz
     - 1.0 GHz
   * - ingress
     - 3bba876
     - SIGNOFF PASS, 27 passed; setup +92.3, hold +8.1
     - SIGNOFF PASS, 27 passed; setup +22.3, hold +8.1
   * - crossbar
     - 3bba876
     - SIGNOFF PASS, 27 passed; setup +150.6, hold +7.6
     - SIGNOFF PASS, 27 passed; setup +99.0, hold +7.6
   * - base top
     - 3bba876
     - SIGNOFF OPEN, 27 passed, open: ir; setup +221.6, hold +6.1
     - SIGNOFF OPEN, 27 passed, open: ir; setup +110.6, hold +6.1
   * - metal-only ECO
     - deb4c44
     - SIGNOFF OPEN, 27 passed, open: frozen, ir; setup +35.2, hold +6.0
     - SIGNOFF OPEN, 26 passed, open: frozen, ir, slack; setup -75.8, hold
       +6.0
   * - all-layer ECO
     - deb4c44
     - SIGNOFF OPEN, 28 passed, open: ir; setup +116.9, hold +6.0
     - SIGNOFF OPEN, 28 passed, open: ir; setup +5.9, hold +6.0

At 3bba876 the metal-only revision's sign-off was SIGNOFF FAIL at both grades
(frozen, and slack at 1.0 GHz), before those items were listed in
signoff/pending. ``signoff run --release`` on C7's build: ingress and
crossbar SIGNOFF PASS at both grades (28 checks passed). The top's
``--release`` runs were among those ended by memory and were not run
again; with the ir tool rows open they cannot pass.

``make handoff`` (H4) ran on C7's build at deb4c44, 12:29:46 to 13:10:22
(40 min 36 s), with make rebuilding no stage. The views of the all-layer
and metal-only revisions equal the base's (LEF and arcs at SS, TT and FF),
the standalone SDC of the five levels pass their check against sign-off
at both grades, the pin-order view and LEF of all three revisions equal
release 1.0's in all 1,298 pins, and the reports of the three revisions at
both grades were written. The target then failed where it writes the
metal-only revision's list of changed masks (``changed_masks.rpt``),
since M1 differs, so the final listing of the hand-off folder was not
made.

Closing both grades: crossbar clock leaves, ECO hold, clean run C3
==================================================================

Runs C2 and E6 (runs/2026-12-22-two-grade-signoff.rst) left two misses
whose fixes had not been tried: the crossbar's clock slew and the ECO's hold
at FF. This record gives the trial of each fix, the drop check tried again
under signoff 1.6d, and the clean run C3 that builds every level once at one
commit and signs off both grades.

Crossbar clock slew: stray leaf sinks (trial G1, second attempt)
----------------------------------------------------------------

In C2 the tree builder hung ``u_output3.u_plane1.push_q`` and
``u_output3.u_egress.data_valid_q`` on ``clknet_leaf_26_clk_regs``, whose
buffer stands 84 um away among ``u_output0``'s registers, and their clock
pins read 91.8 ps of slew at TT against 60 ps. The first attempt, repeaters
on every clock wire over 60 um (ad279f5), passed the slew but broke port
skew and setup and was reverted (0fa0f04). The second attempt changes only
the strays: after the tree, a register more than ``CLOCK_LEAF_REACH`` (40 um,
Manhattan) from its leaf buffer moves to the nearest leaf buffer of the same
tree (flow/cts.tcl; clock gates stay). On trial G1's placed crossbar it moved
13 registers, among them the two of C2 (from ``clknet_leaf_26_clk_regs`` to
``clknet_leaf_15_clk_regs``). The crossbar was then routed, filled and drawn
from that tree (commit 12c5106, merged at e60ef36; detailed route clean, 0
violations, 41 min 19 s from the route stage to GDS), and sign-off ran its
``clocks``, ``slack`` and ``electrical`` checks on it under both
configurations (``--only``, each in its own folder).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossbar
     - C2
     - G1, stray sinks moved
   * - clock slew at TT, worst pin
     - 91.8 ps, 2 of 3,011 pins over (FAIL)
     - 40.1 ps, none over
   * - port skew, SS (limit 55.6 ps at 900 MHz, 50 ps at 1.0 GHz)
     - 45.5 ps
     - 41.8 ps
   * - setup func SS, 900 MHz / 1.0 GHz
     - +128.9 / +70.6 ps
     - +140.5 / +81.6 ps
   * - hold func FF
     - +13.4 ps
     - +13.1 ps
   * - electrical
     - passes
     - passes (13 of 13 items)
   * - flow's final report: setup SS, hold FF
     - +66.1, -
     - +80.2, +10.7 ps

The clocks check passed every item at both grades; it failed only the
pending rows ``crossbar:clocks`` and ``crossbar_1ghz:clocks``, under which
nothing failed any more, and those rows were taken out.

ECO hold at FF (trials H1 and H2)
---------------------------------

E6 missed hold at FF by 8.6 ps at ``spine_req_output_q[19]`` (and 1.9 ps at
``spine_req_mcast_q[7]``), each driven straight from a pin of ``u_ingress3``
with no cell between, so the fix stage's Vt swaps had nothing to slow. The
cause is the ECO's route of every signal net, clock nets included: in the
base, the wire from ``clkbuf_1_1_1_clk`` to ``u_ingress3/clk`` took 57.1 ps at
FF, after the ECO's route 37.0 ps, so the partition launched 20 ps earlier
while the capture leaf stayed where it was (+21.0 ps in the base, -8.6 ps in
E6). In trial H1's routed ECO (below), 6 of the 7 endpoints within 20 ps
of hold at FF were spine registers fed by ``u_ingress3``; the seventh, the
scan input of ``u_axi_lite_slave.awaddr_q[5]`` from ``scan_in[23]``, read
+16.9 ps.

The fix (flow/eider_xbar_eco/hold.tcl, commit d5f2c37): after the ECO's
global route and before its detailed route, each endpoint whose hold slack
at FF on the global route's wires is below ``ECO_HOLD_MARGIN`` gets one delay
cell at its pin, the first of BUFx2, HB1, HB2, HB3 and HB4 that brings it to
the margin without lowering the worst setup slack; the cells count among the
ECO's added cells (five of the 300 kept in reserve) and are legalized with
the base cells locked. A first try of the same cell on the routed database,
with only the split nets routed again, stopped in the detailed route on a pin
of an untouched net (DRT-1231) after 19 min, and was dropped for this one.

Both trials ran the ECO, extraction and fix stages directly on copies of
C2's base and E6's ECO synthesis, in a work folder of their own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ECO on C2's base
     - E6
     - H1, margin 10 ps
     - H2, margin 20 ps
   * - endpoints below the margin at global route, worst
     - -
     - 2, +2.4 ps
     - 6, +2.4 ps
   * - hold cells (all HB4xp67)
     - 0
     - 2
     - 6
   * - cells added, moved
     - 275, 0
     - 277, 0
     - 281, 0
   * - detailed route violations
     - 0
     - 0
     - 0
   * - hold FF on the routed wires (fix stage)
     - -8.6 ps
     - +0.9 ps (``spine_req_mcast_q[7]``)
     - +16.4 ps
   * - setup SS at 1.0 GHz after the fix stage's swaps
     - +1.6 ps (6 swaps)
     - +2.0 ps (1 swap)
     - +1.8 ps (2 swaps)

``spine_req_output_q[19]`` read +2.4 ps at global route and -8.6 ps routed
in E6, 11 ps apart, so H1's margin of 10 ps left ``spine_req_mcast_q[7]``
(+18.0 ps at global route) at +0.9 ps routed. The margin was set to 20 ps
(the top's 10 ps and the 11 ps seen), as H2 ran it. The slack that the
script estimates with a new cell leaves out the wire of the net that the cell
splits until the next global route, so it reads low, and HB4xp67 was chosen
at every endpoint. H2 was not signed off; the clean run C3 below builds the
ECO with the same script on its own base.

Drop analysis under signoff 1.6d
--------------------------------

The ``ir`` check alone (``signoff run signoff/eider_xbar.toml --only ir``) on
C2's top read VDD 4.3471% (30.4 mV) and VSS 2.0964% (14.7 mV) at the
crossbar's single node, as before, so the two tool rows stay.

Clean run C3
------------

C3 is one ``make signoff`` at commit 5af7d13 from a fresh clone with an empty
build folder, which built every level once to the 1.0 GHz constraints, ran
the eight sign-offs and then every project check. The machine also ran trial
H2, the landing checks and trials E7 and E8 during it, so its times are
longer than C2's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Start (UTC, 2026-12-22)
     - Time
   * - ingress, RTL to GDS and views
     - 03:51:06
     - 37 min 11 s
   * - crossbar, RTL to GDS and views
     - 03:51:06
     - 58 min 29 s
   * - top, floorplan to GDS and views
     - 04:49:35
     - 36 min 25 s
   * - ECO stage to GDS
     - 05:26:00
     - 27 min 12 s
   * - whole run, to the last project check
     - 03:51:06
     - 3 h 6 min 57 s

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - 900 MHz
     - 1.0 GHz
   * - ``ingress``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - ``crossbar``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - ``eider_xbar``, base
     - SIGNOFF OPEN, 27 passed, open: ir (tool row)
     - SIGNOFF OPEN, 27 passed, open: ir (tool row)
   * - ``eider_xbar``, ECO
     - SIGNOFF OPEN, 28 passed, open: ir (tool row)
     - SIGNOFF FAIL, 27 passed, failed: slack; open: ir

Worst slack in ps at SS / TT / FF (TNS 0 wherever the slack is positive):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Figure
     - 900 MHz
     - 1.0 GHz
   * - ``ingress``
     - setup func; hold func
     - +62.5 / +161.8 / +188.2; +48.4 / +29.6 / +15.3
     - +16.0 / +61.8 / +88.2; +48.4 / +29.6 / +15.3
   * - ``crossbar``
     - setup func; hold func
     - +140.5 / +225.1 / +274.4; +29.0 / +25.3 / +13.1
     - +81.6 / +181.1 / +230.4; +29.0 / +25.3 / +13.1
   * - top, base
     - setup func; setup shift SS; hold func
     - +216.0 / +339.3 / +390.0; +249.6; +45.0 / +31.2 / +10.8
     - +105.0 / +228.3 / +279.0; +138.6; +45.0 / +31.2 / +10.8
   * - ECO
     - setup func; setup shift SS; hold func
     - +97.4 / +332.3 / +382.8; +243.2; +42.7 / +29.3 / +11.1
     - -13.6 (TNS -74.7, 11 of 6,980 endpoints) / +221.3 / +271.8; +132.2;
       +42.7 / +29.3 / +11.1
   * - flat, base
     - setup func SS; hold FF
     - +147.1; +7.2
     - +36.1; +7.2
   * - flat, ECO
     - setup func SS; hold FF
     - +97.4; +6.6
     - -13.6 (FAIL); +6.6

Power at TT with the workload: ingress 22.98 / 24.16 mW, crossbar 142.44 /
152.69 mW, slice 240.80 / 256.51 mW (ECO 240.83 / 256.55). The drop node
(tool rows) reads 4.35% / 4.66% (VDD) and 2.10% / 2.25% (VSS) at the
crossbar; ``make ir-split`` passes at both grades in both revisions: the
top's own cells 0.40% / 0.41% at 900 MHz and 0.45% / 0.46% at 1.0 GHz, the
crossbar's feed vias with its own drop 1.54% / 1.11% and 1.70% / 1.22%.
The bench gives 57.606 Gb/s and 64.0 Gb/s a port, every grant matching the
model.

Cells and area (``make utilization``, the flow's final reports): ingress
22,971 cells, 62.1% routed (56.5% at the floorplan), standard-cell area
3,249.3 um², 9.3% over C1's 2,973.4 um² (3,685 hold buffers at the 20 ps
margin, against 922 in C2; doc/plan.rst, section Speed grades); crossbar
24,177 cells, 53.6% (47.5%), 3,355.7 um² (-0.9%); top 19,182 cells, 73.6%
(72.9%), 2,592.1 um² (+1.1%). SLVT 11.2% of the top's cells, 1.59% overall
(ECO 12.75% and 1.83%). The crossbar's stray-sink move took the same 13
registers as in G1, and its routed figures equal G1's.

Each fix of C2's misses held: the crossbar's clocks check passes (slew
40.1 ps, port skew 41.8 ps), the top's electrical check passes (the port
buffer rule of 62ef14d), flat hold at FF
reads +7.2 ps (C2: -1.9 ps), and the ECO's hold at FF +11.1 ps (no hold
cell was needed at its global route, 24.5 ps worst). Every project check
passed but two: ``flat-timing-1ghz-eco`` (the ECO's setup, below) and
``scan-flush-eider_xbar_eco``.

**ECO setup at 1.0 GHz.** The worst path runs from
``u_allocator.g_input[6].u_input.unicast0`` through the ECO's favored and
any-favored gates (234 ps) and the base's allocator step into
``u_allocator.selection_input[0][2]``. After 78 Vt swaps every cell on it is
SLVT but the launching flop. On C2's base (E6) the same path had +49.1 ps:
there the capturing register's clock arrived at 352.5 ps and the launching
one's at 386.2 ps, with 46.8 ps of common path; in C3 at 325.3 and 391.8 ps,
with 33.4 ps. The base's tree, which the ECO may not change, took those
46 ps. Two more attempts on C3's ECO: the fix stage's swaps with a hold
floor of 5 ps in place of 10 and eight rounds in place of four (E7, -12.3
ps after 80 swaps; hold stayed at +11.1 ps, so the floor was not what
stopped them), and each any-favored copy for the far group driving its
long wire through a BUFx6f halfway between the groups (E8, on C3's base,
285 cells: -13.9 ps after 80 swaps). Neither was kept. The miss stays in
signoff/pending; a fix would have to come from the base, whose allocator
paths from the candidacy registers would need the ECO's 234 ps as margin.

**ECO scan chain 21.** The scan flush of the ECO's routed database found no
pattern at ``scan_out[21]``. In C3's base, ``wire1134`` takes
``u_allocator.g_input[1].u_input.request1_open`` both to allocator logic
and, through ``wire3151`` and the port buffer, to ``scan_out[21]``, as the
last flop of chain 21; the ECO moved every functional load of that
register's value to its changed value, ``wire1134`` with them, and so put
the changed value on the chain's output. Fix at commit 65dddce: a buffer
that carries a changed value to functional loads and to a scan-only branch
moves, and the branch stays on the frozen value (``wire3151/A`` in C3).
Sign-off does not trace scan chains, so only the project's flush saw it.

ECO revision with the scan fix (run E9)
---------------------------------------

Run E9 took the ECO's script at 65dddce on a copy of C3's build. It added
275 cells (8 flags, 267 gates) and moved none; the hold repair at global
route found no endpoint under its 20 ps margin and added no cell; the route
was clean. The fix stage took the setup at 1.0 GHz from -99.8 to -9.3 ps at
SS after 75 Vt swaps, with hold at FF +10.6 ps (the stage's own reports on
the routed wires). The project's scan flush of the routed ECO passed on all
24 chains: chain 21 of 837 bits, 22 of 842 and the `aclk` chain 23 of 68.

E9's sign-off runs and its own checks were cut off when the machine was
replaced, and its build is lost; no sign-off figure of E9 is quoted here.
The clean run C4 at 65dddce builds every level again with the fix.

Clean run C4
------------

C4 is one ``make signoff`` at 65dddce from a fresh clone with an empty
build folder, 08:32:23 to 09:49:54 (1 h 17 min 31 s; the partitions took 17
and 26 min, side by side, and the base top 14 min). Verdicts: ingress and
crossbar SIGNOFF PASS at both grades (27 passed); the base top SIGNOFF OPEN
on ir alone at both (27 passed); the ECO SIGNOFF OPEN on ir alone at 900
MHz (28 passed) and on ir and slack at 1.0 GHz (func SS setup -9.323 ps).
From runs/signoff.csv (C4): base top setup +216.0 / +105.0 ps, hold at FF
+10.8 ps; ECO setup +101.7 / -9.3 ps, hold at FF +10.6 ps, 275 cells
added (none for hold), 75 Vt swaps in the fix stage. The project's checks
all passed but ``flat-timing-1ghz-eco``; the ECO's scan flush passed on 24
of 24 chains (20: 835, 21: 837, 22: 842, 23: 68 shifts). SLVT: the top 14.6%
of its logic cells, 2.01% overall (``make utilization``'s own count).

The ECO's worst path at 1.0 GHz in C4 (the fix stage's database, read with
the flow's two corners)::

     81.8  473.1 v u_allocator.g_input[5].u_input.unicast0$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     32.3  505.3 ^ eco_input5_unicast0_favored/Y (INVx1_ASAP7_75t_SL)
     29.2  534.5 v eco_input5_favored0/Y (NOR3x2_ASAP7_75t_SL)
     83.4  617.9 v eco_any_favored0_1_other0/Y (OR4x2_ASAP7_75t_SL)
     54.8  672.8 v eco_input1_request1_open_withheld/Y (AO221x1_ASAP7_75t_SL)
     38.3  711.1 v eco_input1_request1_open/Y (AO221x1_ASAP7_75t_SL)
     23.8  734.9 v wire1134/Y (BUFx16f_ASAP7_75t_SL)
     17.6  752.5 v load_slew1133/Y (BUFx2_ASAP7_75t_SL)
     17.6  770.0 v load_slew1038/Y (BUFx2_ASAP7_75t_SL)
     32.2  802.2 v _14402_/Y (OR3x1_ASAP7_75t_SL)
     ...
     -9.3   slack (VIOLATED), endpoint u_allocator.selection_input[0][7]

The launching leaf arrives at 390.0 ps and the capturing one at 323.7 ps,
with 33.4 ps of common path. All six failing endpoints pass through
``wire1134`` and the two repeaters after it, which stand within 2 um of
each other and of ``_14402_``: in the base they drove the scan branch to
``scan_out[21]`` as well, which the scan fix now leaves on the frozen value,
so for the ECO they are 59 ps of buffering that drives one gate. Taking the
changed value past them to ``_14402_`` (the buffer and its scan branch kept
on the frozen value) is the next attempt; it was written but not run, and
is not in this commit.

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

(figures below)

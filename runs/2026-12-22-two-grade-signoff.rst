Run C2: one layout signed off at both grades
============================================

Run C2 is one ``make signoff`` at commit 64034cb from a fresh clone with an
empty build folder. It built every level once to the 1.0 GHz constraints and
ran each level's sign-off under both configurations, then every project
check. It is not a clean pass: the crossbar fails one clock-slew item at both
grades, which holds both tops at FAIL through their levels check, the top
fails one port-buffer item, and the ECO stage stopped before routing, so the
ECO revision was built again from C2's base at commit c719aef (run E6, below).
Each miss was fixed at its cause after the run, in the commits named below,
and no clean run has yet confirmed those fixes.

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Start (UTC, 2026-12-21/22)
     - Time
   * - ingress, RTL to GDS and views
     - 23:18:10
     - 27 min 23 s
   * - crossbar, RTL to GDS and views
     - 23:18:10
     - 42 min 8 s
   * - top, floorplan to GDS and views
     - 00:00:18
     - 32 min 9 s
   * - ECO stage
     - 00:32:27
     - stopped after 1 min (below)

Verdicts
--------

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
     - SIGNOFF FAIL, 26 passed, failed: clocks
     - SIGNOFF FAIL, 26 passed, failed: clocks
   * - ``eider_xbar``, base
     - SIGNOFF FAIL, 25 passed, failed: electrical, levels; open: ir (tool
       row)
     - SIGNOFF FAIL, 25 passed, failed: ir, electrical, levels
   * - ``eider_xbar``, ECO
     - not run, the ECO stage stopped
     - not run

Timing and figures
------------------

Worst slack in ps at SS, TT and FF, from each run's report (TNS 0 wherever
the slack is positive).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Figure
     - 900 MHz
     - 1.0 GHz
   * - ``ingress``
     - setup func, hold func
     - +86.5 / +165.9 / +191.7; +30.4 / +15.7 / +6.7
     - +21.4 / +65.9 / +91.7; +30.4 / +15.7 / +6.7
   * - ``ingress``
     - power (TT, workload), IR drop
     - 22.83 mW, 0.69%
     - 24.01 mW, 0.76%
   * - ``crossbar``
     - setup func, hold func
     - +128.9 / +215.4 / +265.7; +23.6 / +19.6 / +13.4
     - +70.6 / +171.4 / +221.7; +23.6 / +19.6 / +13.4
   * - ``crossbar``
     - power, IR drop
     - 142.42 mW, 1.24%
     - 152.67 mW, 1.37%
   * - top, base
     - setup func, setup shift SS, hold func
     - +215.9 / +311.4 / +365.7; +216.4; +44.0 / +29.1 / +14.3
     - +104.9 / +200.4 / +254.7; +105.4; +44.0 / +29.1 / +14.3
   * - top, base
     - power with the partitions, IR node
     - 240.25 mW, 4.35% (tool row)
     - 255.91 mW, 4.66%
   * - flat, base
     - setup func SS; hold FF
     - +150.9; -1.9 (FAIL)
     - +39.9; -1.9 (FAIL)

Cells and utilization were the same at both grades, since the layout is
one: ingress 20,239 placed cells and 59.3%, crossbar 24,060 and 53.6%, top
19,269 and 73.6% (starting utilization 56.5%, 47.5% and 72.9%). Standard-cell
area against C1: ingress 2,970.5 um² (-0.1%), crossbar 3,343.6 um² (-1.3%),
top 2,602.9 um² (+1.5%). SLVT: top 2,136 of 19,147 cells (11.2%), 1.73%
overall. The 1.0 GHz top counts each partition at its own 1.0 GHz run's
power, through the ``report`` entry of each partition's macro.

Misses and fixes
----------------

**Crossbar clock slew.** The clocks check read 91.8 ps of slew at TT at the
clock pins of ``u_output3.u_plane1.push_q`` and
``u_output3.u_egress.data_valid_q`` (2 of 3,011 pins over 60 ps). The tree
builder put both on the leaf ``clknet_leaf_26_clk_regs``, whose buffer
stands at x = 256 um among ``u_output0``'s registers, 84 um from them; the
tree stage's own database already has them there. A first fix gave every
crossbar clock wire over 60 um a repeater after the tree
(``repair_clock_nets``, commit ad279f5) and rebuilt the crossbar from its
floorplan (trial G1). It found 7 long wires and gave them 14 buffers, and
the clock slew item then passed, but port skew read 58.2 ps at SS (69 of
1,178 port registers over 50 ps), setup fell from +66.1 to +4.7 ps at the
flow's final report, and seven data pins read up to 378 ps of slew. The
change was reverted (commit 0fa0f04), and the item stays open in
signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossbar, 1.0 GHz
     - C2
     - G1 with clock repeaters
   * - clock slew at TT, worst pin
     - 91.8 ps (FAIL)
     - passes
   * - port skew, SS
     - 45.5 ps
     - 58.2 ps (FAIL)
   * - setup, SS (sign-off / flow)
     - +70.6 / +66.1 ps
     - +22.2 / +4.7 ps
   * - pins over 320 ps of slew (flow)
     - 0
     - 7

**Top port buffer.** The electrical check found ``scan_out[22]`` on the net
of the chain's last flop, ``spine_req_mcast_q[0]``, which also drives
functional logic through a buffer. The top's port rule had covered only
ports that meet a partition. Fix at commit 62ef14d: an output port whose net
feeds other loads gets a port buffer at global route (``scan_out[21]`` and
``scan_out[22]`` in C2).

**Levels.** Both tops read the crossbar runs of their own grade, which say
FAIL, so ``levels`` fails with them.

**Drop at 1.0 GHz.** The single-node tool row was listed for the 900 MHz
configuration only. The 1.0 GHz top's configuration has its own name, so its
row ``eider_xbar_1ghz:ir`` was added to signoff/pending.

**ECO stage.** The script found no low-true net for the base words' address
in the new base netlist, where synthesis of the changed AXI4-Lite slave left
only the true one, and stopped before any edit. Fix at commit 5e60fe0 (c719aef on C2's commit, as run E6 used it): the
revision bit then takes an inverter of the true net.

**Flat hold.** Flat timing at FF read -1.9 ps at four SRAM inputs of
``u_ingress3`` (``sram_address_q`` and ``sram_enable_q`` into the memory),
where the ingress alone reads +6.7 ps. The ingress repairs hold with 10 ps
to spare, which routing cut to 6.7 ps. Fix at commit c7d8a68: 20 ps to
spare, as the crossbar has.

ECO revision on C2's base (run E6)
----------------------------------

E6 ran ``make signoff-eider_xbar_eco signoff-eider_xbar_1ghz_eco`` at commit
c719aef (C2's commit with the ECO fix) in a clone whose build folder held
copies of C2's levels and partition runs, with their dates set equal so that
no base stage ran again; the base GDS and every stage stamp equal C2's. The
ECO stage added 275 cells, two more than E5 on C1's base and among them the
revision bit's new inverter, and moved none, and ``frozen``, ``equiv``, ``rtl``, ``gatesim`` and
``drc`` pass.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ECO revision
     - 900 MHz
     - 1.0 GHz
   * - verdict
     - SIGNOFF FAIL, 25 passed, failed: slack, electrical, levels; open: ir
     - SIGNOFF FAIL, 25 passed, failed: ir, slack, electrical, levels
   * - setup func SS / TT / FF
     - +112.6 / +333.6 / +387.8
     - +1.6 / +222.6 / +276.8
   * - hold func SS / TT / FF
     - +26.8 / +6.0 / -8.6
     - +26.8 / +6.0 / -8.6
   * - power, IR node
     - 240.29 mW, 4.35%
     - 255.95 mW, 4.66%

The allocator meets setup at 1.0 GHz by 1.6 ps. Hold at FF fails at 2 of
6,970 endpoints, from ``u_ingress3/req_output[1]`` to the spine register
``spine_req_output_q[19]``: the ECO routes every signal net again, and on
those two the base's +14.3 ps became -8.6 ps, which the fix stage's Vt swaps
did not recover. ``electrical`` and ``levels`` fail as in the base.

Pins against release 1.0
------------------------

On E6's build (C2's base and E6's ECO), ``make handoff-views pin-order
release-pins`` at commit c719aef wrote the LEF and pin-order view of both
revisions and compared them with release 1.0's tables: RELEASE PINS PASS,
1,298 pins equal in the LEF and in the pin-order view of each revision.

Project checks
--------------

In C2, the four-state reset on the RTL of both revisions and on the base
netlists, grant latency on both RTLs, the AXI4-Lite split-write bench, the
SLVT share of the base levels, the floorplan checks of every level, the scan
flush of every chain (4, 4 and 24), ``make ir-nodes``, and ``make ir-split``
and ``make ir-split-1ghz`` on the base pass. Flat timing fails at FF as above
at both grades, and every check of the ECO revision failed for want of its
database; they were not run on E6's.

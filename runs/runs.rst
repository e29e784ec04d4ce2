Runs
====

Every figure is at the slow corner (SS) with placement parasitics and ideal
clocks, 5% derates and the uncertainty of the constraints, unless the column
says otherwise. Hold is at the fast corner (FF) with ideal clocks, before any
hold repair. WNS is the worst slack of all path groups, and the register
column gives the worst path between registers of ``clk``. Runs F1 and F2
are the routed and extracted partitions as sign-off reads them, with
propagated clocks, and their hold column is at FF after hold repair; their
area is the flow's design area. Run T1 is the top after its clock tree and
repair, with placement parasitics and propagated clocks, on the routed
partitions' views, and T2 the same top after global route and repair, with
global-route parasitics. Runs T3 and T4 are the top routed, filled and
extracted on F2's views, as its final stage reads them (setup at SS, hold at
FF, extracted parasitics, propagated clocks); T4 adds the partition-pin port
buffers, the slew margin and the straps that reach the halo's edge rail.
Run F3 is the crossbar repaired before routing and signed off, and T5 and
T6 the top on F3's views, read as T3 and T4 are. T7 is T6 with its hold
fixed on the routed wires, and E1 to E3 are the ECO revision on the base
top's final database, each read as T3 is (E1 before its fix stage). C1 is
one clean ``make signoff`` of every level, read as sign-off reads it (setup
at SS, hold at FF, extracted, propagated clocks). E4 and E5 are the ECO on a
copy of C1's base top under the 1.0 GHz constraints, read as T3 is, with
the register column from ``scripts/level_paths.tcl``. G1 is the trial that
placed each level to the 1.0 GHz constraints, read as T2 is, and C2 one
``make signoff`` of every level at both grades, read as C1 is; E6 is the ECO
revision on C2's base. G1 is also the crossbar's trial of the stray-sink
move, routed and read by sign-off's ``clocks``, ``slack`` and ``electrical``
checks; H1 and H2 are the ECO with hold cells at its global route on C2's
base, and E7 and E8 trials on C3's ECO and base, each read at its fix stage
as the flow reports it (setup at SS, hold at FF, extracted wires, 1.0 GHz).
C3 is the clean ``make signoff`` of every level at both grades, read as C1
is, and E9 the ECO revision with the scan fix on C3's base. C4 and C5 are
clean runs read as C3; E10 to E12 are the ECO on a base top built again at
a555392 (C4's flow), read at its fix stage as E7 is. K1 is the trial of
hold repaired at its causes, from C5's placement, read by sign-off for the
partitions (900 MHz) and at the fix stage for the top and its ECO
(1.0 GHz), and C6 the clean run of release 1.2, read as C3 is. S1 and S2
are trial bases of release 1.3 with the spare pool, A1 to A3 the attempts
at the metal-only ECO on them (runs/2026-12-23-metal-only-eco.rst), and C7
the clean run of 3bba876, whose ECO revisions were built and signed off
again on its build at deb4c44, read as C3 is. C8 is the partitions and the
base top from a fresh clone of 2a8ffc6 with both ECO revisions built at
e890618 with the revised ECO rule (runs/2026-12-23-eco-yield.rst), read as
C3 is. A4 and A5 are trials of the metal-only edit stage's refinement timed
on the base's extracted wires, on C8's base, read as C3 is with the
project's path script, C9 C8's partitions and base with both ECO
revisions built at 6230248 with that refinement, and C10 one clean ``make
signoff`` and ``make handoff`` of every level at 6230248
(runs/2026-12-24-metal-refinement.rst), each read as C3 is.
Figures that rest on
the partitions' timing views or on the typical-only memory models are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 9 12 12 8 8 8 8 8 6 9 7

   * - Run
     - Commit
     - Level
     - Stage
     - WNS ps
     - TNS ps
     - Register ps
     - Hold ps
     - Overflow
     - DRC
     - Area um²
     - Util.
   * - P1
     - e571fc7
     - ``ingress``
     - placed
     - 26.6
     - 0
     - 210.0
     - -19.0
     - -
     - -
     - 5,248
     - 53.6%
   * - P1
     - e571fc7
     - ``crossbar``
     - placed
     - 153.9
     - 0
     - 153.9
     - -18.9
     - -
     - -
     - 6,986
     - 47.3%
   * - P1
     - e571fc7
     - ``eider_xbar``
     - placed
     - 12.3
     - 0
     - 232.3
     - 13.9
     - -
     - -
     - 56,853
     - 74.3%
   * - P1
     - e571fc7
     - ``eider_xbar`` ECO
     - placed
     - 11.9
     - 0
     - 83.9
     - 13.5
     - -
     - -
     - -
     - -
   * - P2
     - 15f4208
     - ``ingress``
     - placed, scan
     - 72.7
     - 0
     - 194.1
     - -14.5
     - -
     - -
     - 5,568
     - 56.8%
   * - P2
     - 15f4208
     - ``crossbar``
     - placed, scan
     - 138.7
     - 0
     - 138.7
     - -14.4
     - -
     - -
     - 7,242
     - 49.0%
   * - P2
     - 15f4208
     - ``eider_xbar``
     - placed
     - 28.1
     - 0
     - 169.3
     - 12.6
     - -
     - -
     - 56,912
     - 74.4%
   * - P2
     - 15f4208
     - ``eider_xbar`` ECO
     - failed in legalization (DPL-0017)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P3
     - bf8c647
     - ``eider_xbar``
     - placed
     - 28.1
     - 0
     - 171.0
     - 12.6
     - -
     - -
     - 56,912
     - 74.4%
   * - P3
     - bf8c647
     - ``eider_xbar`` ECO
     - placed
     - -238.2
     - -66,866
     - -238.2
     - -
     - -
     - -
     - -
     - -
   * - P4
     - 7340f44
     - ``ingress``
     - placed, scan
     - 72.7
     - 0
     - 194.1
     - -14.5
     - -
     - -
     - 5,568
     - 56.8%
   * - P4
     - 7340f44
     - ``crossbar``
     - placed, scan
     - 138.7
     - 0
     - 138.7
     - -14.4
     - -
     - -
     - 7,242
     - 49.0%
   * - P4
     - 7340f44
     - ``eider_xbar``
     - placed
     - 27.8
     - 0
     - 235.3
     - 0.6
     - -
     - -
     - 56,925
     - 74.4%
   * - P4
     - 7340f44
     - ``eider_xbar`` ECO
     - placed
     - 18.9
     - 0
     - 198.4
     - 1.7
     - -
     - -
     - 56,909
     - 74.4%
   * - F1
     - de3ee01
     - ``ingress``
     - routed, GDS, SIGNOFF PASS
     - 61.0
     - 0
     - 76.3
     - 6.0
     - 0
     - 0
     - 5,838
     - 59.6%

   * - F2
     - f8963fc
     - ``ingress``
     - routed, GDS, SIGNOFF PASS
     - 68.2
     - 0
     - -
     - 6.0
     - 0
     - 0
     - 5,812
     - 59.3%
   * - F2
     - 7d3c17e
     - ``crossbar``
     - routed, GDS, sign-off open (slew, one hold)
     - 25.4
     - 0
     - -
     - -13.2
     - 0
     - 0
     - 7,620
     - 51.6%
   * - T1
     - e0a28fa
     - ``eider_xbar``
     - clock tree, on F2's views
     - 12.1
     - 0
     - -
     - 3.5
     - -
     - -
     - 57,246
     - 72.3%

   * - T2
     - d32613d
     - ``eider_xbar``
     - global route and repair, on F2's views
     - 13.0
     - 0
     - -
     - 9.7
     - 0
     - -
     - 57,266
     - 72.4%
   * - T3
     - b1080b9
     - ``eider_xbar``
     - routed, filled and extracted, on F2's views
     - 32.4
     - 0
     - -
     - 3.2
     - 0
     - 0
     - 57,266
     - 72.4%
   * - T4
     - 9de5a00, final at 77d6a23
     - ``eider_xbar``
     - routed, filled and extracted, on F2's views
     - 32.4
     - 0
     - -
     - 3.5
     - 0
     - 0
     - 57,380
     - 72.5%
   * - F3
     - c3520b5
     - ``crossbar``
     - routed, GDS, SIGNOFF PASS
     - 1.1
     - 0
     - -
     - 15.6
     - 0
     - 0
     - 7,953
     - 53.9%
   * - T5
     - c3520b5
     - ``eider_xbar``
     - routed, GDS, on F3's views; hold and one clock pin's slew missed at sign-off
     - 33.4
     - 0
     - -
     - -2.2
     - 0
     - 0
     - 57,390
     - 72.5%
   * - T6
     - 8d94fed
     - ``eider_xbar``
     - routed, GDS, on F3's views; sign-off with hold 0.3 ps short at FF
     - 33.2
     - 0
     - -
     - -0.3
     - 0
     - 0
     - 57,586
     - 72.8%
   * - T7
     - 38b8bec
     - ``eider_xbar``
     - T6 with hold fixed on the routed wires by Vt swaps; sign-off open only on the ir tool row
     - 33.2
     - 0
     - -
     - 3.3
     - 0
     - 0
     - 57,586
     - 72.8%
   * - E1
     - e1e299f
     - ``eider_xbar_eco``
     - ECO on the first T7 database, routed; setup missed by the ECO's LVT gates
     - -211.5
     - -54,827
     - -211.5
     - 7.1
     - 0
     - 0
     - 57,613
     - 72.8%
   * - E2
     - ff51097, less the revision bit
     - ``eider_xbar_eco``
     - ECO on T7's database, routed, hold and setup fixed by Vt swaps, GDS; sign-off failed on the revision word
     - 0.2
     - 0
     - 0.2
     - 8.3
     - 0
     - 0
     - 57,617
     - 72.8%
   * - E3
     - ff51097
     - ``eider_xbar_eco``
     - E2 with the revision word's bit, routed, GDS
     - 0.1
     - 0
     - 0.1
     - 8.4
     - 0
     - 0
     - 57,617
     - 72.8%
   * - C1
     - 623d31e
     - ``ingress``
     - clean ``make signoff``: RTL to GDS (built at 294477c, same stamps), SIGNOFF PASS
     - 68.2
     - 0
     - -
     - 6.0
     - 0
     - 0
     - 5,812
     - 59.3%
   * - C1
     - 623d31e
     - ``crossbar``
     - clean ``make signoff``: RTL to GDS (built at 294477c, same stamps), SIGNOFF PASS
     - 1.1
     - 0
     - -
     - 15.6
     - 0
     - 0
     - 7,953
     - 53.9%
   * - C1
     - 623d31e
     - ``eider_xbar``
     - clean ``make signoff`` on the 10.368 um channels, guides copied out of the crossbar, slew margin 30%; open only on the ir tool row
     - 39.4
     - 0
     - -
     - 17.9
     - 0
     - 0
     - 57,584
     - 73.6%
   * - C1
     - 623d31e
     - ``eider_xbar_eco``
     - ECO on C1's base top, 25 setup and 2 hold Vt swaps; open only on the ir tool row
     - 3.6
     - 0
     - -
     - 10.9
     - 0
     - 0
     - 57,615
     - 73.6%
   * - E4
     - 8f5a041
     - ``eider_xbar_eco``
     - C1's ECO script at 1.0 GHz, fix stages of e71756d, 742 setup swaps
     - -183.1
     - -3,478.5
     - -28.3
     - 10.9
     - 0
     - 0
     - 57,615
     - 73.6%
   * - E5
     - e71756d
     - ``eider_xbar_eco``
     - restructured ECO at 1.0 GHz, 70 setup swaps
     - -183.2
     - -2,785.6
     - 1.8
     - 9.6
     - 0
     - 0
     - 57,620
     - 73.6%
   * - G1
     - 8f5a041
     - ``ingress``
     - global route at 1.0 GHz, global-route parasitics
     - 1.5
     - 0
     - 23.8
     - 10.0
     - 0
     - -
     - 5,809
     - 59.3%
   * - G1
     - 8f5a041
     - ``crossbar``
     - global route at 1.0 GHz, 60% share on the south inputs
     - -1.0
     - -1.0
     - -
     - -10.6
     - 0
     - -
     - 7,971
     - 54.0%
   * - G1
     - 4992214
     - ``crossbar``
     - the same, 400 ps outside on the selections
     - -2.2
     - -2.2
     - -
     - 20.0
     - 0
     - -
     - -
     - -
   * - G1
     - 6b692a0
     - ``crossbar``
     - the same, 400 ps outside on every south input
     - 92.6
     - 0
     - -
     - 20.0
     - 0
     - -
     - -
     - -
   * - G1
     - 31fd51d
     - ``eider_xbar``
     - global route at 1.0 GHz on C1's views, new AXI4-Lite slave
     - 29.7
     - 0
     - 29.7
     - 29.1
     - 0
     - -
     - 57,592
     - 73.6%
   * - G1
     - 651f6e1
     - ``eider_xbar``
     - the same, setup repaired to 100 ps of margin
     - 100.6
     - 0
     - 100.6
     - 29.1
     - 0
     - -
     - 57,592
     - 73.6%
   * - G1
     - ad279f5
     - ``crossbar``
     - routed at 1.0 GHz with clock-wire repeaters, flow's final report (reverted)
     - 4.7
     - 0
     - -
     - 18.0
     - -
     - 0
     - -
     - -
   * - C2
     - 64034cb
     - ``ingress``
     - sign-off at 1.0 GHz (900 MHz: +86.5 setup); SIGNOFF PASS at both
     - 21.4
     - 0
     - -
     - 6.7
     - 0
     - 0
     - 5,809
     - 59.3%
   * - C2
     - 64034cb
     - ``crossbar``
     - sign-off at 1.0 GHz (900 MHz: +128.9); FAIL on clock slew at both
     - 70.6
     - 0
     - -
     - 13.4
     - 0
     - 0
     - 7,908
     - 53.6%
   * - C2
     - 64034cb
     - ``eider_xbar``
     - sign-off at 1.0 GHz (900 MHz: +215.9); FAIL on port buffer and levels at both
     - 104.9
     - 0
     - -
     - 14.3
     - 0
     - 0
     - 57,623
     - 73.6%
   * - E6
     - c719aef
     - ``eider_xbar_eco``
     - ECO on C2's base, sign-off at 1.0 GHz (900 MHz: +112.6); FAIL on hold, port buffer and levels at both
     - 1.6
     - 0
     - 1.6
     - -8.6
     - 0
     - 0
     - 57,659
     - 73.6%
   * - G1
     - 12c5106
     - ``crossbar``
     - stray leaf sinks moved, routed; sign-off clocks, slack, electrical at 1.0 GHz (900 MHz: +140.5); clock slew 40.1 ps
     - 81.6
     - 0
     - -
     - 13.1
     - 0
     - 0
     - 7,921
     - 53.6%
   * - H1
     - d5f2c37
     - ``eider_xbar_eco``
     - ECO on C2's base, hold cells at global route to 10 ps, after the fix stage (flow, 1.0 GHz)
     - 2.0
     - -
     - 2.0
     - 0.9
     - 0
     - 0
     - -
     - -
   * - H2
     - d5f2c37
     - ``eider_xbar_eco``
     - the same to 20 ps (6 cells)
     - 1.8
     - -
     - 1.8
     - 16.4
     - 0
     - 0
     - -
     - -
   * - C3
     - 5af7d13
     - ``ingress``
     - sign-off at 1.0 GHz (900 MHz: +62.5); SIGNOFF PASS at both
     - 16.0
     - 0
     - -
     - 15.3
     - 0
     - 0
     - 6,088
     - 62.1%
   * - C3
     - 5af7d13
     - ``crossbar``
     - sign-off at 1.0 GHz (900 MHz: +140.5); SIGNOFF PASS at both
     - 81.6
     - 0
     - -
     - 13.1
     - 0
     - 0
     - 7,921
     - 53.6%
   * - C3
     - 5af7d13
     - ``eider_xbar``
     - sign-off at 1.0 GHz (900 MHz: +216.0); OPEN on the ir tool row at both
     - 105.0
     - 0
     - -
     - 10.8
     - 0
     - 0
     - 57,612
     - 73.6%
   * - C3
     - 5af7d13
     - ``eider_xbar_eco``
     - ECO on C3's base, sign-off at 1.0 GHz (900 MHz: +97.4, OPEN on ir); FAIL on setup at 1.0 GHz; scan chain 21 broken (own flush)
     - -13.6
     - -74.7
     - -13.6
     - 11.1
     - 0
     - 0
     - 57,648
     - 73.6%
   * - E7
     - 5af7d13
     - ``eider_xbar_eco``
     - C3's ECO, fix stage with a 5 ps hold floor and 8 rounds (flow)
     - -12.3
     - -
     - -12.3
     - 11.1
     - -
     - -
     - -
     - -
   * - E8
     - 5af7d13
     - ``eider_xbar_eco``
     - ECO on C3's base with the long any-favored wires buffered, after the fix stage (flow)
     - -13.9
     - -
     - -13.9
     - 12.6
     - 0
     - 0
     - -
     - -
   * - E9
     - 65dddce
     - ``eider_xbar_eco``
     - ECO with the scan fix on C3's base, after the fix stage (flow); sign-off not finished, the machine was replaced
     - -9.3
     - -
     - -9.3
     - 10.6
     - 0
     - 0
     - -
     - -
   * - C4
     - 65dddce
     - ``eider_xbar_eco``
     - ECO on C4's base, sign-off at 1.0 GHz (900 MHz: +101.7, OPEN on ir); OPEN on ir and slack at 1.0 GHz; partitions and base top as C3
     - -9.3
     - -
     - -9.3
     - 10.6
     - 0
     - 0
     - -
     - -
   * - E10
     - 6e60269
     - ``eider_xbar_eco``
     - ECO with the changed value past the base's repeaters, on the base rebuilt at a555392; stopped at the start of detailed route (DRT-0222)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - E11
     - 23f3583
     - ``eider_xbar_eco``
     - E10 with the passed repeater's empty net removed, after the fix stage (flow)
     - 0.1
     - -
     - 0.1
     - 10.2
     - 0
     - 0
     - -
     - -
   * - E12
     - 76351bf
     - ``eider_xbar_eco``
     - E11's route with swaps to 5 ps of setup slack, fix stage (flow); sign-off slack at 1.0 GHz +5.26 (``--only slack,frozen``)
     - 5.3
     - -
     - 5.3
     - 10.2
     - 0
     - 0
     - -
     - -
   * - C5
     - 503b8ec
     - ``ingress``
     - sign-off at 1.0 GHz (900 MHz: +62.5); SIGNOFF PASS at both
     - 16.0
     - 0
     - -
     - 15.3
     - 0
     - 0
     - 6,088
     - 62.1%
   * - C5
     - 503b8ec
     - ``crossbar``
     - sign-off at 1.0 GHz (900 MHz: +140.5); SIGNOFF PASS at both
     - 81.6
     - 0
     - -
     - 13.1
     - 0
     - 0
     - 7,921
     - 53.6%
   * - C5
     - 503b8ec
     - ``eider_xbar``
     - sign-off at 1.0 GHz (900 MHz: +216.0); OPEN on the ir tool row at both
     - 105.0
     - 0
     - -
     - 10.8
     - 0
     - 0
     - 57,612
     - 73.6%
   * - C5
     - 503b8ec
     - ``eider_xbar_eco``
     - ECO on C5's base, sign-off at 1.0 GHz (900 MHz: +116.3); OPEN on the ir tool row at both; 24 of 24 chains flush
     - 5.3
     - 0
     - 5.3
     - 10.2
     - 0
     - 0
     - 57,648
     - 73.6%
   * - K1
     - ccaf975
     - ``ingress``
     - clock entry buffer, hold to 10 ps; sign-off at 900 MHz, 27 passed (record aside); 968 hold cells
     - 92.3
     - 0
     - -
     - 8.1
     - 0
     - 0
     - 5,810
     - 59.3%
   * - K1
     - ccaf975
     - ``crossbar``
     - as the ingress; sign-off at 900 MHz, 27 passed (record aside); 2,209 hold cells; the flow read -1.8 ps of hold
     - 150.6
     - 0
     - -
     - 7.6
     - 0
     - 0
     - 7,771
     - 52.6%
   * - K1
     - 9961e23
     - ``eider_xbar``
     - functional hold 30 ps, scan links 10 ps at global route, fix stage with 1 swap and 4 hold cells (flow, 1.0 GHz)
     - 113.1
     - 0
     - -
     - 2.4
     - 0
     - 0
     - -
     - -
   * - K1
     - 9961e23
     - ``eider_xbar_eco``
     - ECO on K1's base, 277 + 4 cells, 38 setup swaps (flow, 1.0 GHz)
     - 11.7
     - 0
     - 11.7
     - 2.7
     - 0
     - 0
     - -
     - -
   * - C6
     - 27e8e36
     - ``ingress``
     - sign-off at 1.0 GHz (900 MHz: +92.3); SIGNOFF PASS at both, also with ``--release``
     - 22.3
     - 0
     - -
     - 8.1
     - 0
     - 0
     - 5,810
     - 59.3%
   * - C6
     - 27e8e36
     - ``crossbar``
     - sign-off at 1.0 GHz (900 MHz: +150.6); SIGNOFF PASS at both, also with ``--release``
     - 99.0
     - 0
     - -
     - 7.6
     - 0
     - 0
     - 7,771
     - 52.6%
   * - C6
     - 27e8e36
     - ``eider_xbar``
     - sign-off at 1.0 GHz (900 MHz: +224.1); OPEN on the ir tool row at both
     - 113.1
     - 0
     - -
     - 6.8
     - 0
     - 0
     - -
     - 73.4%
   * - C6
     - 27e8e36
     - ``eider_xbar_eco``
     - ECO on C6's base, sign-off at 1.0 GHz (900 MHz: +122.7); OPEN on the ir tool row at both; 281 cells added; 24 of 24 chains flush
     - 11.7
     - 0
     - 11.7
     - 5.6
     - 0
     - 0
     - -
     - 73.4%
   * - C7
     - 3bba876
     - ``ingress``
     - sign-off at 1.0 GHz (900 MHz: +92.3); SIGNOFF PASS at both, also with ``--release``
     - 22.3
     - 0
     - -
     - 8.1
     - 0
     - 0
     - 5,810
     - 59.3%
   * - C7
     - 3bba876
     - ``crossbar``
     - sign-off at 1.0 GHz (900 MHz: +150.6); SIGNOFF PASS at both, also with ``--release``
     - 99.0
     - 0
     - -
     - 7.6
     - 0
     - 0
     - 7,771
     - 52.6%
   * - C7
     - 3bba876
     - ``eider_xbar``
     - base with the spare pool, sign-off at 1.0 GHz (900 MHz: +221.6); OPEN on the ir tool row at both; 1,539 hold cells
     - 110.6
     - 0
     - -
     - 6.1
     - 0
     - 0
     - -
     - 73.4%
   * - C7
     - deb4c44
     - ``eider_xbar_metal``
     - metal-only ECO on C7's base, sign-off at 1.0 GHz (900 MHz: +35.2); OPEN on frozen M1 and ir at both, and slack at 1.0 GHz; 0 cells added or moved; 24 of 24 chains flush
     - -75.8
     - -7,185
     - -
     - 6.0
     - 0
     - 0
     - -
     - 73.4%
   * - C7
     - deb4c44
     - ``eider_xbar_eco``
     - all-layer ECO: the metal-only one with 206 Vt swaps, sign-off at 1.0 GHz (900 MHz: +116.9); OPEN on the ir tool row at both; 0 cells added or moved
     - 5.9
     - 0
     - -
     - 6.0
     - 0
     - 0
     - -
     - 73.4%
   * - C8
     - 2a8ffc6
     - ``ingress``
     - sign-off at 1.0 GHz (900 MHz: +92.3); SIGNOFF PASS at both
     - 22.3
     - 0
     - -
     - 8.1
     - 0
     - 0
     - 5,810
     - 59.3%
   * - C8
     - 2a8ffc6
     - ``crossbar``
     - sign-off at 1.0 GHz (900 MHz: +150.6); SIGNOFF PASS at both
     - 99.0
     - 0
     - -
     - 7.6
     - 0
     - 0
     - 7,771
     - 52.6%
   * - C8
     - 2a8ffc6
     - ``eider_xbar``
     - base with the spare pool, sign-off at 1.0 GHz (900 MHz: +221.6); OPEN on the ir tool row at both; the same figures as C7
     - 110.6
     - 0
     - -
     - 6.1
     - 0
     - 0
     - -
     - 73.4%
   * - C8
     - e890618
     - ``eider_xbar_metal``
     - metal-only ECO with the revised rule on C8's base, sign-off at 1.0 GHz (900 MHz: +30.8); OPEN on frozen M1 and ir at both, and slack at 1.0 GHz; 0 cells added or moved, 130 spares used; 24 of 24 chains flush
     - -80.2
     - -5,131
     - -
     - 6.0
     - 0
     - 0
     - -
     - 73.4%
   * - C8
     - e890618
     - ``eider_xbar_eco``
     - all-layer ECO: the metal-only one with 129 Vt swaps, sign-off at 1.0 GHz (900 MHz: +116.1); OPEN on the ir tool row at both; 0 cells added or moved
     - 5.1
     - 0
     - -
     - 6.0
     - 0
     - 0
     - -
     - 73.4%
   * - A4
     - uncommitted, 6230248's stage at 25 um and the tool's running total
     - ``eider_xbar_metal``
     - refinement on extracted base wires, moves and trades within 25 um, on C8's base; routed and extracted, 1.0 GHz
     - -23.8
     - -307.6
     - -
     - 5.9
     - 0
     - 0
     - -
     - 73.4%
   * - A5
     - uncommitted, 6230248's stage with the tool's running total
     - ``eider_xbar_metal``
     - the same within 40 um, its sum read from the tool's running total; routed and extracted, 1.0 GHz
     - -21.5
     - -171.0
     - -
     - 5.9
     - 0
     - 0
     - -
     - 73.4%
   * - C9
     - 6230248
     - ``eider_xbar_metal``
     - metal-only ECO on C8's base, refinement on extracted base wires, sign-off at 1.0 GHz (900 MHz: +89.5); OPEN on frozen M1 and ir at both, and slack at 1.0 GHz; 0 cells added or moved, 130 spares used; 24 of 24 chains flush
     - -21.5
     - -171
     - -
     - 5.9
     - 0
     - 0
     - -
     - 73.4%
   * - C9
     - 6230248
     - ``eider_xbar_eco``
     - all-layer ECO: the metal-only one with 12 Vt swaps, sign-off at 1.0 GHz (its 900 MHz run was cut off); OPEN on the ir tool row; 0 cells added or moved
     - 1.7
     - 0
     - -
     - 5.9
     - 0
     - 0
     - -
     - 73.4%
   * - C10
     - 6230248
     - ``ingress``
     - clean ``make signoff`` from an empty folder, sign-off at 1.0 GHz (900 MHz: +92.3); PASS at both, and with ``--release``
     - 22.3
     - 0
     - -
     - 8.1
     - 0
     - 0
     - 2,970.7
     - 59.3%
   * - C10
     - 6230248
     - ``crossbar``
     - the same, sign-off at 1.0 GHz (900 MHz: +150.6); PASS at both, and with ``--release``
     - 99.0
     - 0
     - -
     - 7.6
     - 0
     - 0
     - 3,206.0
     - 52.6%
   * - C10
     - 6230248
     - ``eider_xbar``
     - the base top, sign-off at 1.0 GHz (900 MHz: +221.6); OPEN on the ir tool row at both
     - 110.6
     - 0
     - -
     - 6.1
     - 0
     - 0
     - 2,449.0
     - 73.4%
   * - C10
     - 6230248
     - ``eider_xbar_metal``
     - metal-only ECO, sign-off at 1.0 GHz (900 MHz: +89.5); OPEN on frozen M1 and ir at both, and slack at 1.0 GHz; 24 of 24 chains flush
     - -21.5
     - -171
     - -
     - 5.9
     - 0
     - 0
     - -
     - 73.4%
   * - C10
     - 6230248
     - ``eider_xbar_eco``
     - all-layer ECO, 12 Vt swaps, sign-off at 1.0 GHz (900 MHz: +112.7); OPEN on the ir tool row at both
     - 1.7
     - 0
     - -
     - 5.9
     - 0
     - 0
     - -
     - 73.4%

Releases
--------

A release is named by its commit. Releases 1.0 and 1.0.1 carry the RTL,
constraints and flow of C1, release 1.1 those of C5, and release 1.2 those
of C6. Each release's
tables of targets and figures, as read at the release, are in *Release
history* (`history.rst`_).

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 46

   * - Release
     - Commit
     - Runs that stand for it
     - Sign-off
   * - 1.0
     - 43a1c8f
     - C1 (623d31e), with its ``signoff run --release`` at 8a5f49d and
       ``make handoff``
     - 900 MHz. Both partitions SIGNOFF PASS, both revisions of the top
       open on the ir tool row alone (4.36% and 2.10% at the crossbar's
       node). ECO setup +3.6 ps at SS. ``signoff run --release`` fails on
       the tops' ir row.
   * - 1.0.1
     - 7113e05
     - C1, with ``make ir-split``, ``make ir-split-eco`` and ``make
       macro-power`` read again on its output
       (`2026-12-21-feed-via-currents.rst`_, `2026-12-21-macro-power.rst`_)
     - As release 1.0. ``make ir-split`` passes on C1 in both revisions.
   * - 1.1
     - 0f96858
     - C5 (503b8ec), with ``make handoff`` (H2) on its build at a789a64
       (`2026-12-22-release-1.1.rst`_, handoff/c5.rst)
     - 900 MHz and 1.0 GHz. Both partitions SIGNOFF PASS at both grades,
       both revisions of the top open on the ir tool row alone (4.35% and
       4.66% at the crossbar's node). ECO setup +5.3 ps at SS at 1.0 GHz.
       Every hand-off check passes.
   * - 1.2
     - 27e8e36
     - C6 (27e8e36), with ``make handoff`` (H3) and ``signoff run --release``
       for every level at both grades on its build, at the same commit
       (`2026-12-23-hold-at-cause.rst`_, handoff/c6.rst)
     - 900 MHz and 1.0 GHz. Both partitions SIGNOFF PASS at both grades,
       also with ``--release``; both revisions of the top open on the ir
       tool row alone (4.34% and 4.65% at the crossbar's node), and
       ``--release`` fails them on that row alone. ECO setup +11.7 ps at SS
       at 1.0 GHz. 7,322 hold cells in the slice (C5: 21,320).

Release 1.3 (the ECO revision as a metal-only change) is not released: its
metal-only revision misses its frozen M1 layer at both grades and setup at
1.0 GHz. C10 built, signed off and handed off every level at 6230248 from
an empty build folder.

Records
-------

* `2026-12-20-trial-placement.rst`_: first placement of every level, the scan
  insertion, the walk change and the allocator step with and without the ECO.
* `2026-12-20-route-partitions.rst`_: the stages from placement to GDS, the
  ingress runs A to C and the crossbar's global route.
* `2026-12-20-first-pass.rst`_: clock tree, routing, GDS and sign-off of the
  ingress partition.
* `2026-12-20-top-placed-views.rst`_: the top through placement, clock tree
  and global route on the partitions' placed and tree-stage views, and its
  spare cells.
* `2026-12-20-top-global-route.rst`_: the top's global route, with M7 closed
  over the partitions by the router and then opened.
* `2026-12-20-full-pass.rst`_: the crossbar's global-route cure, its
  detailed route and sign-off, the repair stage after routing that was tried
  and taken out, and the top's port strip and clock tree on routed views.
* `2026-12-20-top-signoff.rst`_: the top's detailed route, GDS and first
  sign-off (T3), its fixes and the run signed off (T4), and the crossbar's
  second repair after routing, tried and taken out.
* `2026-12-21-crossbar-closure.rst`_: the crossbar's slew, hold and port
  buffers repaired before routing (F3, SIGNOFF PASS), and the top on F3's
  views.
* `2026-12-21-top-hold-and-eco.rst`_: the top's hold fixed on the routed
  wires (T7), and the allocator ECO as a script on its final database (E1
  to E3).
* `2026-12-21-ir-nodes.rst`_: how the top's drop analysis feeds each
  partition's single node, and the top's drop at the feed vias.
* `2026-12-21-mutant-proofs.rst`_: formal proofs for the two surviving
  mutants.
* `2026-12-21-clean-signoff.rst`_: one clean ``make signoff`` of every level
  on the 10.368 um channels (C1), with the top's route and slew fixed.
* `2026-12-21-feed-via-currents.rst`_: ``make ir-split`` with the top's
  drop at each feed via taken at the partition's own feed current, on C1's
  output.
* `2026-12-21-macro-power.rst`_: the macro power that the drop analysis
  carries, and each level's power at the specification's macro figures, from
  C1's power reports.
* `2026-12-22-1ghz-paths.rst`_: the worst paths at 1.0 GHz, of C1 under
  the 1.0 GHz constraints and of trial G1's placed levels, grouped by cause
  with the fix of each group.
* `2026-12-22-two-grade-signoff.rst`_: one ``make signoff`` of every level
  at both grades (C2), its misses and their fixes, and the ECO revision on
  its base (E6).
* `2026-12-22-eco-restructure.rst`_: the ECO's any-favored logic in three
  gates for the 1.0 GHz grade (E4 before, E5 after), its proof against the
  rule as first written, and the fix stages' port and scope changes.
* `2026-12-22-closing-1ghz.rst`_: the crossbar's stray leaf sinks (G1),
  the ECO's hold at its global route (H1, H2), the clean run at both grades
  (C3), the ECO's setup attempts on C3 (E7, E8) and its scan fix (E9).
* `2026-12-22-release-1.1.rst`_: the ECO's changed value past the base's
  repeaters and its 5 ps swap margin (E10 to E12), and the clean run C5 of
  release 1.1.
* `2026-12-23-hold-at-cause.rst`_: the hold cells of C5 by class, their
  causes and fixes, trial K1 and the clean run C6 of release 1.2.
* `2026-12-23-metal-only-eco.rst`_: the trial mapping of the ECO against
  both spare pools, the rebuilt base, the metal-only attempts A1 to A3, the
  changed masks, the all-layer revision on the new base, and run C7.
* handoff/c1-base.rst and handoff/c1-eco.rst: excerpts of the hand-off
  reports of both revisions of C1 (``make handoff``); handoff/c5.rst and
  handoff/c6.rst the hand-off timing of C5 and C6; handoff/t7-base.rst
  and handoff/e3-eco.rst are those of T7 and E3.
* `2026-12-23-eco-yield.rst`_: the ECO rule at a stopped output (engine 0's
  unicast candidacy yields only where engine 1 can grant a partial head and
  would withhold it),
  its proof and trial mapping, the AXI reset's crossing entries, and run C8.
* `2026-12-24-metal-refinement.rst`_: the metal-only edit stage's refinement
  timed on the base's extracted wires, its calibration on C8, trials A4 and
  A5, run C9 and the clean run C10.

.. _2026-12-20-trial-placement.rst: 2026-12-20-trial-placement.rst
.. _2026-12-20-route-partitions.rst: 2026-12-20-route-partitions.rst
.. _2026-12-20-first-pass.rst: 2026-12-20-first-pass.rst
.. _2026-12-20-top-placed-views.rst: 2026-12-20-top-placed-views.rst
.. _2026-12-20-top-global-route.rst: 2026-12-20-top-global-route.rst
.. _2026-12-20-full-pass.rst: 2026-12-20-full-pass.rst
.. _2026-12-20-top-signoff.rst: 2026-12-20-top-signoff.rst
.. _2026-12-21-crossbar-closure.rst: 2026-12-21-crossbar-closure.rst
.. _2026-12-21-top-hold-and-eco.rst: 2026-12-21-top-hold-and-eco.rst
.. _2026-12-21-ir-nodes.rst: 2026-12-21-ir-nodes.rst
.. _2026-12-21-mutant-proofs.rst: 2026-12-21-mutant-proofs.rst
.. _2026-12-21-clean-signoff.rst: 2026-12-21-clean-signoff.rst
.. _2026-12-21-feed-via-currents.rst: 2026-12-21-feed-via-currents.rst
.. _2026-12-21-macro-power.rst: 2026-12-21-macro-power.rst
.. _2026-12-22-1ghz-paths.rst: 2026-12-22-1ghz-paths.rst
.. _2026-12-22-eco-restructure.rst: 2026-12-22-eco-restructure.rst
.. _2026-12-22-two-grade-signoff.rst: 2026-12-22-two-grade-signoff.rst
.. _2026-12-22-closing-1ghz.rst: 2026-12-22-closing-1ghz.rst
.. _2026-12-22-release-1.1.rst: 2026-12-22-release-1.1.rst
.. _history.rst: history.rst
.. _2026-12-23-hold-at-cause.rst: 2026-12-23-hold-at-cause.rst
.. _2026-12-23-metal-only-eco.rst: 2026-12-23-metal-only-eco.rst
.. _2026-12-23-eco-yield.rst: 2026-12-23-eco-yield.rst
.. _2026-12-24-metal-refinement.rst: 2026-12-24-metal-refinement.rst

Top to GDS and its first sign-off
=================================

Run T3 took the top from its global route (run T2) through detailed route,
fill, extraction and GDS with ``make gds-eider_xbar`` at commit b1080b9, on
the partitions' routed views of run F2, at 4 threads. Sign-off then ran on
it with every check (``signoff run signoff/eider_xbar.toml -j 8``), with the
configuration and pending list of that commit.

Detailed route and final stage
------------------------------

The router left no violation after four passes (5,632, 447, 305, 0) in
48 min 50 s (3 h 6 min of CPU, 11.2 GB at most); make took 57 min 33 s to
the GDS. The final stage, on extracted parasitics::

    setup wns slow 32.4 ps
    hold wns slow 23.1 ps
    hold wns fast 3.2 ps
    max slew violators 3
    utilization 72.4% (cells, taps and macros over the core)

    place920/A                            320.00  335.37  -15.37 (VIOLATED)
    _26190_/Y                             320.00  324.64   -4.64 (VIOLATED)
    place946/A                            320.00  324.34   -4.34 (VIOLATED)

Sign-off
--------

44 min 53 s at 8 cores, drc most of it (2,676 s). Verdict SIGNOFF FAIL: the
pending list still held a row for every check of the top, and sign-off
fails a row under which nothing fails. What failed on its own figures:

* ``structure``: 2 constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``)
  and 31 unread inputs (AXI4-Lite address bits [1:0], ``s_axi_wstrb[3:1]``,
  ``s_axi_wdata[31:8]``) not listed under ``[[allow]]``.
* ``crossings``: ``rst_n reaches u_crossbar.rst_n, which is no flip-flop``,
  and the same for the four ingress copies: each partition synchronises the
  raw reset itself, which its own run judges, and the top sees no further
  than the pin.
* ``electrical``: slew over 320 ps at the 3 pins above, and
  ``1095 ports meet logic with no buffer or pad between: rx_credit[0], ...``:
  sign-off counts a partition's pin as logic, and the tree stage's port rule
  took the partitions for registers (odb calls a block with clocked arcs
  sequential), so no port that meets a partition got a buffer.
* ``ir``: ``drop/VDD: 5.9747 % (at most 1.5), 41.8 mV at u_crossbar
  (241.92, 139.677)`` and ``drop/VSS: 26.206 % (at most 1.5), 183 mV at
  clkbuf_1_1_0_clk_regs (210.168, 116.1)``. The VSS figure is a row rail:
  2,699 terminals along y = 116.1 um, x = 85 to 396 um, read more than
  10.5 mV. That rail is the top edge of the last row under the crossbar,
  on the edge of its halo; the partitions' grid blocks the core straps over
  the same halo, so the M5 VSS straps stopped at 115.583 um and the rail was
  fed only at its ends, through 320 um of 18 nm M2 and M1. The VDD figure
  is the crossbar's single node: the drop analysis gives a partition's
  whole current to one point on one of its M6 pins, at its centre, fed by
  two M6 segments (4.7 and 8.3 mA in ir/VDD.current.csv).
* ``goals``: ``die_area_um2: 80734 (at most 80734)``: the goal stood at
  80,733.54 um², under the frozen outline it names (483.84 x 166.86 um =
  80,733.5424 um²).
* ``levels``: the crossbar's own run was OPEN. ``record``: no row yet.

Passed on their own figures: lock, size, design, bench, coverage, mutants,
gatesim, equiv, rtl, placement, macros, grid, routing (no violation, no
open or short), antenna, power (239 mW at TT, each ingress counted with its
own run's 22.87 mW and the crossbar with 141.8 mW), drc (167 of 833 windows,
58,936 stock markers in 17 rules not judged), lvs (traced to the cells'
pins), corners, parasitics, slack (setup +32.4 ps, hold +3.2 ps), clocks,
sdc, constrained and exceptions.

Fixes
-----

Each in a file of the top's own, so that no partition's stage changes:

* Port buffers at the partitions' pins (flow/eider_xbar/grt.tcl, 0a5da01):
  ahead of the first repair, every port whose net meets a partition's pin
  gets a BUFx4 at the pin's place, 1,144 in all. The tree stage's own rule
  gave 73 ports a buffer.
* Slew margin (same file): the top's repair_design keeps 10% slew and
  capacitance margin, against the 5% by which extraction read the three
  pins above slower than the global route's estimate.
* Straps to the halo's edge rail (flow/eider_xbar/pdn.tcl, with a
  PDN_SCRIPT variable in flow/pnr.mk that leaves the partitions' stamps as
  they were): the partitions' grid, and so the core straps' blockage, uses
  half the halo that ends the rows. The M5 VSS straps under the crossbar
  now run from 98.257 to 116.123 um (they stopped at 98.649 and 115.583),
  so the rails on the last rows' edges get their vias. The partitions'
  feed points (scripts/partition_sources.tcl on the new grid) are the same
  204/221 and 324/324 as committed.
* Sign-off configuration (3989b5a): the raw reset into each partition's
  ``rst_n`` is listed as scheme ``other`` with ``to`` the five pins, and the
  AXI4-Lite inputs that are not read and the responses' low bit under
  ``[[allow]]``, each with its reason (doc/interface.rst, section
  AXI4-Lite). The die-area goal is the outline's exact area (9de5a00).

Run T4
------

``make LEVEL=eider_xbar -o partition-views -o partition-gds gds`` from a
copy of T3's build (synthesis and floorplan kept, since their inputs had not
changed) at commit 9de5a00, on F2's views: 89 min 40 s from the power grid
to the GDS at 4 threads. The final stage and GDS were made again at 77d6a23,
whose final stage is that of b1080b9 again (5 min 51 s).

=================  ==========================================================
stage              figures (flow's reading)
=================  ==========================================================
placement          WNS +37.8 ps, 72.2%
clock tree         setup +12.1 ps, hold +23.5 ps SS, +3.5 ps FF
global route       0 overflow (M7 demand 1,028), setup +13.0 ps, hold +32.4
                   ps SS, +9.6 ps FF, no slew or capacitance violator; 19
                   buffers on 18 nets for slew, 129 hold buffers
detailed route     5,879, 436, 214, 2, 0 violations; 59 min 21 s (3 h 46 min
                   of CPU, 11.0 GB at most); 178,150 um of wire
final, extracted   setup +32.4 ps, hold +21.1 ps SS, +3.5 ps FF, no slew or
                   capacitance violator, 72.5%
=================  ==========================================================

.. image:: img/eider_xbar_final.png

Sign-off of T4 (``signoff run signoff/eider_xbar.toml -j 10 --record`` at
commit 38a524b, 39 min 50 s, drc 2,374 s of it): SIGNOFF OPEN, 27 passed,
open ``ir`` and ``levels``, both on the pending list::

    SIGNOFF OPEN eider_xbar-base (not signed off): 27 passed; open: ir, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

* slack: setup +32.4 ps at SS (``s_axi_wvalid`` to ``s_axi_wready``; +112.2
  ps between registers), hold +19.3 ps SS, +14.7 ps TT, +3.5 ps FF
  (``u_event_counters.count_q[272]`` to ``count_q[275]``), in both modes.
* electrical: no pin over slew or capacitance, every port buffered.
* clocks: port skew 21.5 ps on ``clk`` and 1.9 ps on ``aclk`` at SS, clock
  slew 44.3 ps at TT.
* ir: ``drop/VDD: 5.9747 %, 41.8 mV at u_crossbar (241.92, 139.677)`` and
  ``drop/VSS: 5.5501 %, 38.9 mV at u_crossbar (241.92, 139.293)``: the
  partition's single node (tool row). The VSS rail under the crossbar no
  longer appears. ``make ir-split`` on the same analysis::

      PASS ir VDD: worst drop at the top's own cells 1.94 mV (0.28%, at most 1.5%) at clkbuf_1_1_1_clk (323.298, 107.190), over 719077 terminals
      PASS ir VSS: worst drop at the top's own cells 2.78 mV (0.40%, at most 1.5%) at clkbuf_3_4_0_clk_regs (203.040, 109.620), over 719077 terminals

* levels: ``crossbar: build/signoff/crossbar/report.json says OPEN``.
* routing 0 violations, 0 opens, 0 shorts; drc 0 on the judged rules
  (58,650 stock markers not judged); lvs traced to the cells' pins; power
  239.8 mW at TT (233.3 mW of it the partitions' own runs); 72.5% of the
  core; wire 178,151 um; 100,257 cells over all levels.

Flat timing (``make flat-timing``, every level's final netlist and SPEF,
13 min)::

    func   SS           32.442        0.000       19.639        0.000
    FAIL func_FF: hold slack -1.416 ps
    func   FF                -            -       -1.416       -2.413
    shift  SS          143.743        0.000       22.470        0.000
    shift  FF                -            -        3.241        0.000

The project's scan flush on T4's placement (``make scan-flush-eider_xbar``)
gives ``FLUSH PASS: 24 of 24 chains``, and the SLVT share on the final
databases (``make utilization UTILIZATION_SOURCE=7_final``) is 9.59% of the
top's 16,994 cells and 1.38% of 118,384 over all levels and copies.

The three flat-timing misses lie inside the crossbar, from ``select_input_q`` through
one or two gates to ``u_output4``/``u_output5`` ``source_q`` (-1.416,
-0.725 and -0.251 ps); the crossbar's hold repair kept 10 ps against
global-route parasitics. They stay open with the crossbar's route.

Crossbar repair after routing, tried again
------------------------------------------

A repair stage after detailed routing (commit b781403, taken out at
77d6a23) extracted the routed crossbar in a session of its own, then on
those parasitics gave 13 ports a buffer, repaired slew and capacitance with
10% margin (84 buffers on 82 nets, 13 cells resized) and hold with the
inputs' minimum delays moved to the fast corner's mean clock arrival (72
hold buffers; the flow had read the scan_in[1] endpoint at +1.6 ps where
sign-off reads -13.2 ps, since the SDC's shared reference register arrives
15.0 ps after the fast corner's mean). Only new and resized cells moved
(182 cells, at most 8.7 um), and 365 nets lost their wires.

The router then reworked the whole block: 7,799, 1,152, 857, 205, 96, 88,
58, 9, 4 and 0 violations, 2 h 44 min (7 h 31 min of CPU). Clearing the
guides of the nets that kept their wires changed nothing (3,134 violations
by 30% of the first pass), and a detailed route run again on the routed
ingress, unchanged, found 95 violations by 60% of its first pass: the
router re-routes a routed block, so a repair after routing costs a routing
pass of the whole block.

The result was worse than the routing it repaired, on the final stage's
extraction: 229 pins over the slew limit (worst 860.5 ps at
port_buffer8801/A) and 21 over capacitance, against 212 and 0 before.
repair_design had wire-load estimates only for the nets it made
(``EST-0027 no estimated parasitics. Using wire load models``), and chose
weak cells for long nets, among them a hold cell that the stage allows
for hold repair (wire8836, HB1xp67, driving 92 um). The crossbar stays at
its routing of run F2; the stage was taken out, and this record keeps what
it showed.

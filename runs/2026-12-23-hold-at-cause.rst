Hold repaired at its cause
==========================

Run C5 placed 135,243 cells in the slice, against the specification's plan
of about 113,000, and 21,320 of them were hold cells: 3,700 in each ingress
copy, 3,634 in the crossbar and 2,886 in the top. Each level repaired hold to
a level-wide margin (20 ps in the partitions, 30 ps at the top's global
route). This record counts the hold cells of C5 by class, finds what each
class needs, and fixes the causes. Trial K1 rebuilt every level from C5's
placement; clean run C6 then rebuilt the release from an empty folder.

Census of C5
------------

``scripts/hold_census.sh BUILD OUT`` reads each level's final netlist and
parasitics at FF in the functional mode (the top with the partitions' FF
views) and takes, for every hold cell (``hold*``, ``route_hold_*``,
``eco_hold_*``), the worst hold path through it. The class is that of the
path: a scan link ends at an SI pin, a port input starts at a port, and so
on. Launch is the early clock arrival at the launching register (or the
input's start time), capture the late arrival at the capturing register,
both before clock reconvergence pessimism; data is the path's delay without
its hold cells, held the delay of its hold cells, and slack the hold slack
with them. Figures in ps, cells and areas per level.

.. list-table:: C5 hold cells by class (``scripts/hold_census.sh``)
   :header-rows: 1

   * - Level
     - Class
     - Cells
     - Area (um²)
     - Launch
     - Capture
     - Data
     - Held
     - Slack
   * - ingress
     - scan link
     - 2,778
     - 283.5
     - 117.3
     - 137.8
     - 30.8
     - 45.5
     - 59.8
   * - ingress
     - port input
     - 558
     - 56.9
     - 118.5
     - 144.4
     - 2.2
     - 73.9
     - 45.3
   * - ingress
     - memory input
     - 274
     - 28.0
     - 111.8
     - 119.1
     - 50.2
     - 56.3
     - 39.2
   * - ingress
     - register
     - 90
     - 9.2
     - 116.8
     - 135.2
     - 35.3
     - 41.0
     - 55.4
   * - crossbar
     - scan link
     - 1,770
     - 180.6
     - 148.2
     - 173.0
     - 29.7
     - 46.8
     - 58.8
   * - crossbar
     - port input
     - 906
     - 90.5
     - 146.6
     - 167.5
     - 6.3
     - 69.0
     - 50.4
   * - crossbar
     - memory input
     - 738
     - 75.0
     - 138.9
     - 136.8
     - 54.6
     - 70.6
     - 67.4
   * - crossbar
     - port output
     - 136
     - 13.9
     - 122.4
     - (port)
     - 53.4
     - 37.1
     - 56.3
   * - crossbar
     - register
     - 84
     - 8.6
     - 147.9
     - 194.8
     - 58.7
     - 61.0
     - 67.1
   * - top
     - scan link
     - 2,400
     - 244.9
     - 210.4
     - 244.7
     - 34.3
     - 47.6
     - 59.5
   * - top
     - register
     - 263
     - 26.8
     - 210.8
     - 255.5
     - 55.2
     - 43.2
     - 62.6
   * - top
     - partition input pin
     - 101
     - 10.3
     - 119.4
     - 139.0
     - 120.4
     - 46.1
     - 65.8
   * - top
     - partition output
     - 74
     - 7.6
     - 84.2
     - 261.7
     - 187.3
     - 59.4
     - 56.8
   * - top
     - port input
     - 48
     - 4.8
     - 222.7
     - 243.7
     - 30.8
     - 68.4
     - 63.1

The ECO revision of C5 has the base top's 2,886 cells in the same classes and
adds none. Across all classes the mean slack less the held delay is positive:
one ``HB4xp67`` (43 to 47 ps at FF) was placed where a few ps were missing.

Causes and fixes
----------------

Scan links. Three quarters of the partitions' hold cells and 83% of the top's
sat on scan links. A link runs from a flop's QN to the next flop's SI, often
on another leaf, and needs the SI hold time (about 5 ps at FF) and the 10 ps
uncertainty less the flop's clock-to-output (27 ps) and the link's skew. On a
shared leaf it meets 10 ps without a cell, and the 20 and 30 ps margins gave
nearly every link one. The scan links take the specification's 10 ps in
every level now.

Memory inputs, and the gap that flat timing showed. C5's flat hold at FF read
+8.2 ps at ``u_ingress3``'s write data into its SRAM, against +15.3 ps for
the same path in the partition alone. The two reports differ in one stage:

.. code-block:: text

   flat (launch, early)   63.8  123.1 ^ u_ingress3/clkbuf_0_clk/Y
   flat (capture, late)   69.0  136.9 ^ u_ingress3/clkbuf_macros_delay1518/Y
                          -8.6        clock reconvergence pessimism

The partition's clock pin fed the register tree's root and the memory
tree's root from one net, so the top's wire from its leaf buffer to both roots
lay outside the common clock path, and its 5% derates each way came to
7 ps against the path. A ``BUFx12f`` at the pin now drives both roots
(``flow/cts.tcl``), and both partitions repair hold to 10 ps again.

Port inputs. A partition's input budgets count from its reference register,
near the mean clock arrival, and its input registers are clocked later: in
K1's crossbar ``u_input7.data_q[39]`` at 199.8 ps at FF against 143.6 ps for
the reference, which takes three cells at ``in_data[487]``. The routed top
was read for the earliest arrival at each partition input at FF, relative to
the mean clock at that partition's registers (C5, flat):

.. list-table:: Earliest arrival at partition inputs, FF, after the mean clock (ps, C5)
   :header-rows: 1

   * - Inputs
     - Earliest
     - Median
   * - ingress ``rx_*``, ``tx_credit``
     - 8.4
     - 26.0
   * - ingress ``gnt_*``, ``port_enable``
     - 24.7
     - 95.1
   * - ingress ``eg_*``
     - 101.4
     - 135.7
   * - crossbar ``in_data``
     - -31.6
     - 10.3
   * - crossbar ``sel_*``, ``in_valid``, ``eg_credit``
     - -15.1
     - 16.0

The crossbar's inputs arrive up to 31.6 ps before its mean clock, so its
minimum input budget of 0 ps cannot rise. The ingress's ``eg_*`` inputs
could take a minimum budget of about 90 ps, which would save one cell on
each of its 234 ``eg_data`` endpoints per copy; that change is not made in
this release (it needs another build of both partitions and the top, with
flat hold confirmed again), and the budgets stay as they were.

The top's global route against its extracted wires. C5's top was read twice
at FF on the same netlist, with the global route's estimate (a new global
route of its ``5_grt`` database) and with the extracted wires. Extraction
reads hold worse by:

.. list-table:: Hold at FF, extracted less estimated (ps, C5 top)
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - First percentile
     - Worst
   * - scan links
     - 1,002
     - -1.7
     - -7.5
     - -16.7
   * - other top endpoints
     - 2,196
     - -1.8
     - -7.6
     - -20.6
   * - allocator request registers
     - 96
     - -2.3
     - -40.0
     - -40.0
   * - partition input pins
     - 138
     - -15.0
     - -28.4
     - -31.6

Clock arrivals at the partitions' pins were estimated from 0.8 ps early
(``u_crossbar``) to 23.4 ps late (``u_ingress0``), and the request registers
sit behind a leaf fed over a 112 ps-slew wire. The functional endpoints keep
30 ps at the top's global route, and the scan links get 10 ps
(``flow/eider_xbar/grt.tcl``, two repair passes with the SI checks held back
in the first). After the detailed route, the fix stage on the extracted
wires gives the data-path cells of an endpoint under 10 ps the next slower
Vt, and then adds a delay cell at each endpoint still under 5 ps, with only
the changed nets routed again after an incremental global route
(``flow/fix.tcl``, ``flow/hold_cells.tcl``). On a copy of C5's routed top at a
test margin of 15 ps, 6 swaps and 4 cells left hold at 15.1 ps and routed 8
nets with no violation (19 minutes of detailed routing on 4 threads, which
the stage now gives 8). In the ECO revision, whose own global route repairs
hold before its detailed route, scan links get a cell only under 5 ps, and
cells of the fix stage count among the ECO's 300.

The crossbar's flow against sign-off. K1's routed crossbar read -1.8 ps of
hold at FF in the flow's final report (both corners in one session, scan
enable free) and +7.6 ps in sign-off (one corner a session, functional mode),
so it was given no fix stage of its own.

Trial K1
--------

K1 took C5's placed partitions through the clock tree again with the entry
buffer and 10 ps, and built the top and its ECO revision on their views with
the margins above (commits ccaf975 and 9961e23, the fix-stage scripts then
still under ``flow/eider_xbar/``). The partitions were signed off at both
grades without ``--record``: 27 checks passed at each, and ``record`` failed
only because the figures differ from C5's.

.. list-table:: Trial K1 (flow reports unless named sign-off)
   :header-rows: 1

   * - Level
     - Hold cells
     - Cell area (um²)
     - Result
   * - ingress
     - 968 (C5: 3,700)
     - 2,970.7 (C5: 3,249.3)
     - sign-off hold +8.1 ps at FF, setup +92.3 ps at SS (900 MHz)
   * - crossbar
     - 2,209 (C5: 3,634)
     - 3,206.0 (C5: 3,355.7)
     - sign-off hold +7.6 ps, setup +150.6 ps (900 MHz); the flow read -1.8 ps
   * - top
     - 692 at the tree, 401 + 114 at global route, 4 after routing (C5: 776 + 2,110)
     - -
     - fix stage: 1 swap, 4 cells at scan links under 5 ps (2.7 to 4.6 ps), 8 nets routed again with no violation; extracted hold +2.4 ps, setup +113.1 ps at 1.0 GHz
   * - ECO
     - 2 at its global route, 4 after routing
     - -
     - 277 cells from its script and 4 from the fix stage (281 of 300); 38 setup swaps; extracted hold +2.7 ps, setup +11.7 ps at 1.0 GHz

Flat timing of K1 passed: the base at 900 MHz read +167.8 ps of setup at SS
and +6.8 ps of hold at FF (C5: +147.1 and +7.2), and the ECO revision at
1.0 GHz +11.7 and +5.6 ps (C5: +5.3 and +6.6).

Clean run C6
------------

C6 is ``make signoff`` from a fresh clone of commit 27e8e36 with an empty
build folder, 23:45:30 to 02:52:59 (3 h 7 min 29 s; the two fix stages with
their detailed routes add about 20 minutes each to the top and to the ECO).
Every level was built as in K1, which repeats exactly at the pinned thread
counts: the same hold cells, areas and fix-stage reports. Both partitions
pass sign-off at both grades, both revisions of the top are open on the ir
tool rows alone at both grades, and every project check passes (flat
timing of both revisions at both grades, scan flush of 4, 4, 24 and 24
chains, ``make ir-split`` in all four readings, utilization and SLVT share,
reset, latency and the AXI4-Lite split write).

.. list-table:: Before (C5) and after (C6), per level; slack in ps, func mode, 900 MHz / 1.0 GHz for setup
   :header-rows: 1

   * - Level
     - Hold cells
     - Cell area (um²)
     - Placed cells
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Power at TT (mW)
   * - ingress, C5
     - 3,700
     - 3,249.3
     - 22,971
     - +62.5 / +161.8 / +188.2; +16.0 / +61.8 / +88.2
     - +48.4 / +29.6 / +15.3
     - 22.98 / 24.16
   * - ingress, C6
     - 968
     - 2,970.7
     - 20,240
     - +92.3 / +166.7 / +192.3; +22.3 / +66.7 / +92.3
     - +29.3 / +15.3 / +8.1
     - 22.84 / 24.02
   * - crossbar, C5
     - 3,634
     - 3,355.7
     - 24,177
     - +140.5 / +225.1 / +274.4; +81.6 / +181.1 / +230.4
     - +29.0 / +25.3 / +13.1
     - 142.44 / 152.69
   * - crossbar, C6
     - 2,209
     - 3,206.0
     - 22,717
     - +150.6 / +233.9 / +283.9; +99.0 / +189.9 / +239.9
     - +31.5 / +15.7 / +7.6
     - 142.23 / 152.46
   * - top, C5
     - 2,886
     - 2,592.1
     - 19,182
     - +216.0 / +339.3 / +390.0; +105.0 / +228.3 / +279.0
     - +45.0 / +31.2 / +10.8
     - 240.80 / 256.51
   * - top, C6
     - 1,241
     - 2,427.7
     - 17,562
     - +224.1 / +334.9 / +387.8; +113.1 / +223.9 / +276.8
     - +31.1 / +16.1 / +6.8
     - 240.00 / 255.63
   * - ECO, C5
     - 2,886
     - 2,627.9
     - 19,457
     - +116.3 / +330.1 / +380.4; +5.3 / +219.1 / +269.4
     - +42.7 / +29.1 / +10.2
     - 240.83 / 256.55
   * - ECO, C6
     - 1,247
     - 2,463.9
     - 17,843
     - +122.7 / +328.0 / +379.6; +11.7 / +217.0 / +268.6
     - +28.4 / +13.3 / +5.6
     - 240.06 / 255.69

The top's power includes the partitions'. Flat hold at FF reads +6.8 ps for
the base and +5.6 ps for the ECO revision at both grades (C5: +7.2 and
+6.6), and flat setup at SS +167.8 / +56.8 ps for the base and
+122.7 / +11.7 ps for the ECO revision (900 MHz / 1.0 GHz; C5: +147.1 /
+36.1 and +116.3 / +5.3).

Across the slice, hold cells fell from 21,320 to 7,322 (34%; four ingress
copies, the crossbar and the top), and placed cells from 135,243 to 121,239,
7.3% over the specification's plan of about 113,000; the ECO revision adds
281 (277 from its script, 2 of them for hold at its global route, and 4 hold
cells of its fix stage). The remainder over the plan is mostly the ingress's
port inputs (543 cells a copy) and the crossbar's memory and port inputs
(983 and 937 cells).

.. list-table:: C6 hold cells by class (``scripts/hold_census.sh``)
   :header-rows: 1

   * - Level
     - Scan link
     - Port input
     - Memory input
     - Other
     - Total
   * - ingress
     - 169
     - 543
     - 256
     - 0
     - 968
   * - crossbar
     - 184
     - 937
     - 983
     - 105 (67 port outputs, 38 registers)
     - 2,209
   * - top
     - 748
     - 47
     - -
     - 446 (336 registers, 108 partition outputs, 2 partition inputs)
     - 1,241
   * - ECO
     - 750
     - 47
     - -
     - 450
     - 1,247

The top's setup fell against C5 at TT and FF in functional mode (by 4.4 and
2.2 ps, where over 200 ps remain) and at SS in shift mode (by 7.3 ps, to
+242.3 ps at 900 MHz), and the ECO revision's by up to 2.1 ps at the same
figures. Each is the same path, ``rst_n`` to ``rx_credit[7]`` through
``u_ingress3``, bounded by ``set_max_delay``: its repeater on the top's
``rst_n`` net is now LVT (``place986``) where C5's repair had chosen SLVT
(``place983``). The path keeps over 240 ps of slack in every reading, and
no setup figure at SS in functional mode fell.
The ECO's setup at SS at 1.0 GHz rose from +5.3 to +11.7 ps. Hold
slack fell at every level, as the margins intend, and stays positive at
every corner. The crossbar's port skew rose from 41.8 to 48.4 ps, under the
limit of 5% of the period (50 ps at 1.0 GHz).

The ECO passed no repeater in C6 (two in C5), so no cell was left with an
open output.

Hand-off and release check of C6
--------------------------------

``make handoff`` ran on C6's build at 27e8e36 (run H3, 03:05:23 to
03:33:12, 27 min 49 s), with make rebuilding no stage. Every part passed:
the views of both revisions equal (LEF, 1,317 pins and 1,929 arcs at SS, TT
and FF), the standalone SDC of all four levels at both grades within 1 ps
of sign-off, the pin-order view of both revisions in the neighbor's order
and equal (1,847 rows), and the LEF and pin-order view of both revisions
equal to release 1.0's in all 1,298 pins. Timing tables are in
handoff/c6.rst.

``signoff run --release`` on C6's build, each level and grade in a folder of
its own: ingress and crossbar SIGNOFF PASS at both grades (28 checks
passed); the base top and the ECO revision SIGNOFF FAIL at both grades on
``ir`` alone (28 and 29 checks passed), since a release admits no open item
and the ir tool rows stay pending. Release 1.2 is commit 27e8e36.

Not done: the ingress's minimum input budget for its ``eg_*`` inputs (see
Port inputs) and a scan order that follows the clock leaves, which would
take most of the remaining scan-link cells.

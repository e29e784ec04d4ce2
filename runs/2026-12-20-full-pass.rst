Full pass: crossbar routing, repair after routing, top
======================================================

Runs of the whole flow from a clean build folder at commit b0211b1 and after,
4 threads a run. Figures are from the flow's own reports unless a sign-off
run is named.

Crossbar global route
---------------------

The placed crossbar (commit f8963fc settings, placement unchanged since run
P4: 138.7 ps of slack, 49.0%) was routed globally in a scratch session, ten
passes, straight from ``4_place.odb`` (no tree, no repair), to find where the
overflows of the earlier runs sit:

.. list-table::
   :header-rows: 1

   * - Held back on M2 / M4 / M5 / M6
     - Overflow M2 / M4 / M6
     - Total
   * - 0.35 / 0.1 / 0.1 / 0.1 (settings then)
     - 5 / 21 / 6
     - 32
   * - 0.35 / 0.1 / 0.1 / 0
     - 0 / 0 / 0
     - 0
   * - 0.3 / 0.05 / 0.1 / 0
     - 0 / 0 / 0
     - 0

The router's congestion report puts every overflow of the first row in two
places:

* one column of gcells at x = 113.43 to 114.0 um from y = 2.9 to 10.3 um
  (capacity 21 to 25 tracks, one over), and a few at x = 189.24 um: these
  are the columns of the M5 straps at x = 113.7 and 189.3 um, whose via
  stacks to the rails take M2 and M4 tracks in every row, under the register
  files of outputs 5 and 3, plane 1;
* one row of gcells at y = 34.77 to 35.34 um from x = 187.0 to 194.9 um
  (capacity 7, one over): M6 above the register file of output 3, plane 1.

Both lie where the register files of two neighbouring columns stand side by
side (x = 108.5 to 127.4 um and 187.1 to 206.0 um), so that the 512 input-bus
bits, which run from every input to all eight columns, cross either in the
14 um band below the memories or on M6 above them. M6 holds no pins in the
crossbar and its straps are blockages in the router's grid already, so the
crossbar now holds nothing back on M6 (flow/crossbar/settings.mk); the other
layers keep their settings.

With that, ``make grt-crossbar`` after the tree stage ends with no overflow
(M6 at 37.0% of its tracks, M4 36.6%, M2 39.5%), against 17 overflows in
fifty passes before. Its report after repair: setup +12.4 ps at SS, hold
+32.3 ps at SS and +10.0 ps at FF, 51.6% utilization, and 13 slew violators
on two nets (a BUFx5 with 16 loads at up to 409.5 ps, and a BUFx2 with 5
loads at up to 351.9 ps, against the 320 ps limit of the constraints), which
the repair stage after detailed routing takes up (below).

Top: port strip
---------------

On tree-stage partition views (runs/2026-12-20-top-placed-views.rst) the
top's global route overflowed by 10,555 tracks, 10,181 of them on M6, all
within 10 um of the south edge under ``u_ingress3`` and in the channel west
of it. The ingress row stood on the core's lower edge, 2.16 um above the
port pins, so the hold cells of the port paths (88 at ``u_ingress3``, 49 at
``u_ingress0``, mostly on ``rx_data``) could only go to the channels, and
their wires ran sideways in the 2.16 um under the partitions.

The top's floorplan now has a 6.48 um strip of rows under the ingress row
(core from y = 1.08 um), so that these cells stand under the pins that they
serve; the die grows from 162.54 to 166.86 um in height. A scratch run of the
top at commit 1b50558 with that floorplan, on the same tree-stage views
(ingress and crossbar from their tree stage at f8963fc), gave:

* placed: WNS +39.1 ps at SS, 72.2% utilization;
* tree stage: setup +14.0 ps, hold +25.0 ps at SS and -0.4 ps at FF (TNS
  -0.6 ps), no slew or capacitance violators, 925 hold buffers;
* global route: no overflow on any layer after 29 extra passes (M6 at 14.5%
  of its tracks, M2 14.0%).

Crossbar detailed route and final stage
---------------------------------------

``make gds-crossbar`` at commit 7d3c17e (settings as above) routed the
crossbar clean: the router's passes left 11,737, 3,672, 3,369, 380, 61, 19,
14, 14 and 0 violations, in 2 h 58 min (10 h 18 min of processor time at 4
threads, 9.9 GB at most), against about an hour for an ingress copy. No
antenna violation (the kit states no antenna rules).

The final stage (fill, extraction) reports:

* setup +18.9 ps at SS, TNS 0; hold +16.9 ps at SS and +1.6 ps at FF;
* 212 slew violators, at most 407.9 ps against the 320 ps limit of the
  kit's views, no capacitance violator;
* 51.6% utilization, 3,055.0 um² of cells, 5,869.5 um² of fill;
* clock latency at SS 170.4 ps (register files) to 324.1 ps.

The slew misses lie on long nets of the input buses (``place*`` buffers and
the selectors' B1 and A2 inputs). Global route and repair had left 13 on two
of these nets; with extracted parasitics the same nets and their neighbours
read 40 to 90 ps slower. Repair before routing has no slew margin, so these
nets were left just under the limit with global-route parasitics. The cure is
a slew margin in the repair of the tree and global-route stages, which
reroutes the crossbar (3 hours); it is left to the next pass.

.. image:: img/crossbar_final.png

The picture (flow/final.tcl) shows the input buses crossing on M6 above the
register files, as the global route planned.

Repair after routing, tried and taken out
-----------------------------------------

A stage between detailed route and the final stage was written to repair
slew, capacitance, setup and hold on the routed database: a session that
extracts and judges, then a session that repairs (with the extracted SPEF),
takes up the wires of every net whose cells moved or whose pins changed, and
routes again incrementally. On the routed ingress (which has nothing to
repair), a trial with a 200 ps slew limit made the repair insert 56 buffers
and resize 4 cells (91 cells changed, 169 nets taken up); the router then
worked on the whole block: its first pass took 15 minutes and left 825
violations, the second 285 and the third 152, and the trial was stopped at
40 minutes. A first version that extracted in the same session as the
repair left 216,751 violations half-way through the first pass, since
extraction rewrites the wires of its session. The stage was taken out
(commit f14de19); at this size a repair after routing costs as much as a
route.

Top on the routed partitions' views (run T1)
--------------------------------------------

``make cts-eider_xbar`` at commit e0a28fa, with views written from the
routed ingress and crossbar (one corner a session):

* floorplan: die 483.84 x 166.86 um, 72.2% utilization with the partitions;
* placed: WNS +37.8 ps at SS, TNS 0;
* tree stage: setup +12.1 ps at SS, hold +23.5 ps at SS and +3.5 ps at FF,
  no slew or capacitance violators, 72.3% utilization, 2,225.6 um² of the
  top's own cells.

Top global route
----------------

The scratch run above (tree-stage views) was taken on through the global-route
stage. The router reached no overflow only after 29 extra passes, and the
detours that it took to get there showed in the repair that follows:

* with global-route parasitics the ``clk`` port's net has 114 fF (15.7 fF
  after five passes) and 556.6 ps of delay at the port, so ``clk`` reaches
  the spine's registers at about 1,044 ps, against 310 ps after the tree;
* setup -122.9 ps and hold -511.8 ps at SS (1,891 hold endpoints);
* the repair's legalization then failed on one buffer (DPL-0036), also with
  a 60 um window (flow/eider_xbar/grt.tcl).

With no extra passes, 716 gcells overflow. The column of gcells at
x = 241.68 to 242.25 um over the crossbar, under the ``clk`` and ``rst_n``
pins on M7 at the north edge, reads "Vertical congestion capacity:0
usage:200", though no M7 strap lies in it (the straps stand at 235.26 to
236.45 and 243.90 to 245.09 um). M7, the only vertical layer that the
partitions leave free, carries 19 units of demand in the whole top. Other
nets that overflow at the first pass join placement buffers in the channels
straight across an ingress partition (net911, net914) or reach the
partitions' ``test_mode`` pins. The cause, the global router's rule that
closes the top routing layer over a macro obstructed up to the layer below,
and its cure in flow/eider_xbar/grt.tcl are in
runs/2026-12-20-top-global-route.rst.

Project checks on this build
----------------------------

* ``make scan-flush-eider_xbar`` on the placed top of run T1 and the placed
  partitions: FLUSH PASS, 24 of 24 chains (chains 20 to 22 on ``clk`` shift
  834 to 836 flops, chain 23 on ``aclk`` 47).
* ``make utilization UTILIZATION_SOURCE=5_cts`` (every level after its tree
  stage): 116,823 cells with four ingress copies (top 15,702, ingress 20,225
  each, crossbar 20,221); SLVT 1,629 cells, 10.37% of the top and 1.39%
  overall, against the limit of 32%; utilization top 72.3%, ingress 59.3%,
  crossbar 51.5%.

Top global route on the routed partitions' views (run T2)
---------------------------------------------------------

``make gds-eider_xbar`` at commit d32613d, from run T1's tree stage, with the
global-route cure of runs/2026-12-20-top-global-route.rst:

* global route: no overflow on any layer; M7 now carries 1,074 units of
  demand (19 before), M6 15.0% of its tracks, M2 13.3%, nothing on M8;
* after repair, global-route parasitics: setup +13.0 ps at SS, hold +31.5 ps
  at SS and +9.7 ps at FF, no slew or capacitance violators, 72.4%
  utilization, 2,246.3 um² of the top's own cells.

Its detailed route left 5,632 violations after the first pass (25 minutes)
and was stopped in the second pass, 45 minutes in, so that this pass could
land; the top's detailed route, final stage, GDS and sign-off are the next
run.

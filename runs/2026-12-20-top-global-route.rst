Top global route over the partitions
====================================

The top's global-route stage was rerun on one placed and tree-built database
of the top (commit d70a5f2, on the partitions' tree-stage views), with
``make LEVEL=eider_xbar ABSTRACT_SOURCE=5_cts -o partition-views grt`` and
the tree-stage database held as it was. Setup is at SS, hold at SS and FF,
with global-route parasitics. Every figure rests on the partitions' timing
views and is an estimate. The detailed route of the result was run once
afterwards, with ``route`` in place of ``grt``.

Cause
-----

Global route reached no overflow only after 29 extra passes, and M7 carried
almost nothing::

    [INFO GRT-0102] Start extra iteration 29/50
    M7              402644            19            0.00%             0 /  0 /  0

``clk`` runs from its pin at the north edge, on the centre line, to two
buffers 51 and 59 um below it in the spine. Its global route was 632 um long
(1.1 um of it on M7) and 114 fF, and it reached the port at 556.6 ps. The
clock arrived about 600 ps later than at the tree stage, so the aclk paths
into the spine failed hold by up to 511.8 ps, hold repair found 1,891
endpoints and legalization then stopped::

    [INFO DPL-0035]  wire2242
    [ERROR DPL-0036] Detailed placement failed.

The router's own grid shows M7 full over every partition before a single net
is routed: 9 tracks of capacity and 9 blocked per gcell, over the crossbar
and over each ingress copy alike, while the spine has 3 of 9 held back by the
layer adjustment. Over the crossbar the first pass put ``clk`` on a column
with no vertical capacity at all::

    violation type: Vertical congestion
        srcs: net:clk
        comment: capacity:0 usage:200 overflow:200
        bbox = (241.6800, 125.9700) - (242.2500, 126.5400) on Layer -

Removing the M7 power straps from a copy of the database changed none of
this. The global router extends the obstructions of a macro to the top
routing layer whenever they reach the layer just below it
(``extendObstructions`` in its source). The partitions' views obstruct M1 to
M6 and the top routes to M7, so M7 was closed over 68% of the die, and over
the partitions the top had no layer left at all. ``clk`` and ``rst_n`` went
along the 2.16 um strip north of the crossbar to its ends and back through
the spine.
The resources table shows the same M7 tracks with the rule and, at bc4b86d
below, without it::

    M7         Vertical       593765        402644          32.19%
    M7         Vertical      1148549        817516          28.82%

Fix
---

The top's wrapper of the global-route script (bc4b86d) puts the layer above
M7 into the router's signal range with no capacity. M7 is then no longer the
top layer, stays open over the partitions, and nothing is routed on M8. The
detailed router keeps M2 to M7 and follows the guides.

Over the partitions the router gives M7 4 tracks in 9, because of the wide
V7 via. With a quarter of them held back, 3 were left, and ``clk``, which
takes 2 under its clock rule, went 25 um aside (111 um, 22.2 fF). M7 has no
cell pins at the top, so nothing is held back on it any more (5c56ac8).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Before (d70a5f2)
     - After (5c56ac8)
   * - overflow at the first pass (gcells)
     - -
     - 11,604 (716)
     - 13,254 (383)
   * - overflow M6 / M7 at the first pass
     - -
     - 10,611 / 168
     - 12,870 / 0
   * - extra passes to no overflow
     - -
     - 29
     - 7
   * - M7 demand, final
     - -
     - 19
     - 725
   * - ``clk`` port net
     - 15.6 fF
     - 632 um, 114.0 fF
     - 66 um, 14.6 fF
   * - ``clk`` at the port, SS
     - 31.1 ps
     - 556.6 ps
     - 27.5 ps
   * - ``rst_n`` port net
     - -
     - 389 um, 71.4 fF
     - 71 um, 12.6 fF
   * - ``clk`` at ``spine_port_enable_q[1]``, SS
     - 424.3 ps
     - 1044.0 ps
     - 429.5 ps
   * - hold slack of that register, SS
     - +100.1 ps
     - -511.8 ps
     - +102.8 ps
   * - ``clk`` latency at registers and pins, SS
     - 176.4 to 481.7 ps
     - 717.6 to 1104.1 ps
     - 183.8 to 489.0 ps
   * - setup WNS, SS, before repair
     - -
     - -122.9 ps
     - +14.9 ps
   * - hold WNS SS / FF, before repair
     - -
     - -511.8 / -478.8 ps
     - +14.9 / +4.6 ps
   * - hold TNS FF, before repair
     - -
     - -395,155 ps
     - 0
   * - repair
     - -
     - DPL-0036
     - 14 slew buffers, 67 hold buffers, largest move 0.7 um
   * - after repair: setup WNS, hold WNS SS / FF
     - -
     - -
     - +14.9, +18.0 / +9.6 ps
   * - after repair: slew, capacitance, antenna violations
     - -
     - -
     - 0, 0, 0

The tree-stage column is the tree-stage database with placement parasitics.
At the first pass the remaining overflow is on M6 and M2, where nets in the
channels cross an ingress copy straight, which the later passes take round it.
``net914`` and ``net911`` still run about 1.4 times their bounding box, since
no horizontal layer crosses a partition. ``net937`` went from 171.6 to
131.7 um.

Detailed route of the result (5c56ac8) took 56 minutes at 4 threads and
left no violations. M7 carries 412 um, and no pass found a violation on V6
or M7 beyond 4 rechecks in the first::

    [INFO DRT-0199]   Number of violations = 5750.
    [INFO DRT-0199]   Number of violations = 460.
    [INFO DRT-0199]   Number of violations = 207.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Open after these runs
---------------------

* The routed top was neither extracted nor signed off.
* The fix depends on the router's rule as it stands. It is a wrapper in the
  top's own script, because the shared global-route script is a hashed input
  of the partitions.

Drop analysis at the partitions' nodes
======================================

Sign-off's ``ir`` check of the top (run T7, and E3 on its database) reads its
worst drop at the crossbar's node::

    drop/VDD: 6.0117 % (at most 1.5), 42.1 mV at u_crossbar (241.92, 139.677)
    drop/VSS: 5.5844 % (at most 1.5), 39.1 mV at u_crossbar (241.92, 139.293)
    note: static, with ideal supplies: VDD over its 169 pin shapes on M7; VSS over its 169 pin shapes on M7

The record of T3 found two M6 segments at that node, carrying 4.7 and 8.3 mA,
where the crossbar draws about 204 mA. This record shows where the rest
enters. The figures come from the analysis' own files of T7
(``build/signoff/eider_xbar-base/ir``: ``NET.tcl``, ``NET.current.csv`` and
``NET.voltage.csv``), the layout it exported (``layout/final.def``) and the
partitions' LEF abstracts, read by ``make ir-nodes`` (``scripts/ir_nodes.py``),
which writes every pin point's segments and path to the supply in
``build/checks/ir_nodes.detail``. Nothing was run again and nothing was
rebuilt.

How the analysis models a partition
-----------------------------------

The analysis sets each partition's power on its instance in ``NET.tcl``:
142.703 mW for ``u_crossbar`` and 22.873 mW for each ingress copy, the totals
of the partitions' own runs, which is 203.86 mA and 32.68 mA at 0.7 V. The
solver gives the instance one node at the mean of its pin shapes (the
partition's centre, which ``NET.voltage.csv`` lists on M1) and ties it with
1 mOhm to a point at the centre of every pin rectangle. The crossbar's
abstract draws each of its nine M6 straps of a rail as one 314.5 um rectangle
with a 32 nm tab at each end, so its node is tied to 27 points: the middle and
both ends of every strap. An ingress copy has 17 straps and 51 points. All
points of one node sit within 20 uV of its voltage, and each takes the current
that the grid around it can bring.

The top's supply pins are its M7 straps over their whole length, and the
analysis holds every pin shape at the supply. No M7 segment carries current in
either current file, so the top's grid over a partition is, in this analysis,
its V6 vias alone (6 cuts, 1.367 Ohm each).

``ir_nodes.py`` rebuilds the drop at every node from the currents and the
layout's resistance (the layer resistances of ``NET.tcl``, wire widths and via
cuts from the DEF, pin widths from the LEF). At every partition the rebuilt
node drop meets the analysis' own within 4.8 uV, and its pin points take
100.00% of the instance current. The crossbar's point at the node, on VDD::

    at the node  M6 (241.920, 139.677) draws 13.097 mA (6.42%): segment to M6 (236.176, 139.677) 4.774 mA to the point, segment to M6 (244.816, 139.677) 8.323 mA to the point
    rebuilt      node drop 42.081 mV, every pin point within 3.1 uV of the analysis' figure
    path         from M6 (241.920, 139.677): segment M6 (241.920, 139.677) to M6 (244.816, 139.677) 8.323 mA x 3.821 Ohm = 31.803 mV, via M6 (244.816, 139.677) to M7 (244.816, 139.677) 7.511 mA x 1.367 Ohm = 10.265 mV; supply at M7 (244.816, 139.677)
    feed vias    324 to M7 carry 203.869 mA; the largest 7.511 mA at M6 (244.816, 161.277), mean 0.629 mA; 36 vias carry 90%

Figures
-------

Currents in mA, drops in mV. The point at the node is the pin point at the
node's own place, the record's two segments. Via figures are the top's V6 vias
over the instance in T7's analysis, and the last two columns put the currents
that the partition's own run draws at the same vias through them.

.. list-table::
   :header-rows: 1

   * - instance
     - rail
     - current
     - node drop
     - pin points
     - point at the node
     - largest via
     - vias carrying 90%
     - via drop, worst and mean
     - own run's largest feed
     - via drop with it
   * - ``u_crossbar``
     - VDD
     - 203.86
     - 42.08
     - 27
     - 13.10
     - 7.51
     - 36 of 324
     - 10.27, 0.86
     - 1.89
     - 2.58
   * - ``u_crossbar``
     - VSS
     - 203.86
     - 39.09
     - 27
     - 13.33
     - 8.38
     - 36 of 324
     - 11.45, 0.86
     - 1.89
     - 2.59
   * - each ingress copy
     - VDD
     - 32.68
     - 3.76
     - 51
     - 1.17
     - 0.67
     - 68 of 204
     - 0.92, 0.22
     - 0.67
     - 0.91
   * - each ingress copy
     - VSS
     - 32.68
     - 1.50
     - 51
     - 0.51
     - 1.10
     - 68 of 221
     - 1.50, 0.20
     - 0.61
     - 0.84

The four ingress copies give the same figures. On the crossbar, the middle
points take 13.10 mA each (117.9 mA), the west tabs 5.75 mA and the east tabs
3.80 mA. On an ingress copy's VSS, the east tab lies within the solver's node
pitch of a via and is merged into that via's node, which is why its largest
via takes 1.10 mA.

Conclusion
----------

The 6% is an artefact of the partition model, not a weakness of the top's
grid. The analysis pushes the crossbar's 203.9 mA through 27 points of its own
0.288 um M6 straps, which the real design does not have: 31.8 mV of the
42.1 mV lies along 2.9 um of the crossbar's own strap, and 10.3 mV across one
V6 via that carries 7.5 mA, twelve times the mean. The crossbar's own run, fed
at the same 324 vias with its cells where they stand, draws 0.63 mA per via on
average and at most 1.89 mA at any of them. Through the top's 1.367 Ohm via
that is 2.58 mV (0.37%) on VDD and 2.59 mV on VSS, well within the top's 1.5%.
The drop along the straps between the vias belongs to the crossbar and is
counted by its own run (1.27% and 0.83%, F3). No grid change follows, and the
row in ``signoff/pending`` stays a tool row.

Feed vias in make ir-split
--------------------------

``make ir-split`` now also reads the top's drop at every feed via over each
partition (the points of ``signoff/NAME.sources.toml``, moved by the
instance's origin in the DEF), and adds the worst to the worst drop of the
partition's own run (``build/signoff/ingress/ir`` of F2,
``build/signoff/crossbar/ir`` of F3). On T7, the crossbar's lines and those of
``u_ingress0`` (the other copies read the same)::

    PASS ir VDD: worst drop at the top's own cells 2.76 mV (0.39%, at most 1.5%) at clkbuf_3_7_0_clk_regs (271.944, 107.730), over 714261 terminals
    PASS ir VSS: worst drop at the top's own cells 2.47 mV (0.35%, at most 1.5%) at FILLER_393_5036 (272.106, 107.460), over 714261 terminals
    PASS ir VDD u_crossbar: top's drop at the feed vias worst 10.27 mV (1.47%, at most 1.5%) at M6 (244.816, 161.277), mean 0.86 mV (0.12%), over 324 vias
    PASS ir VDD u_crossbar: worst feed via and partition 10.27 + 8.86 mV = 19.13 mV (2.73%, at most 3.0%), the partition's at clkbuf_macros_leaf_2 in build/signoff/crossbar/ir/VDD.voltage.csv
    note ir VDD u_crossbar: under the partition's own feed currents (largest 1.89 mA) the worst feed via drops 2.58 mV (0.37%) at M6 (391.696, 134.277), mean 0.86 mV
    PASS ir VDD u_ingress0: top's drop at the feed vias worst 0.92 mV (0.13%, at most 1.5%) at M6 (63.376, 94.317), mean 0.22 mV (0.03%), over 204 vias
    PASS ir VDD u_ingress0: worst feed via and partition 0.92 + 5.39 mV = 6.30 mV (0.90%, at most 3.0%), the partition's at clkbuf_macros_leaf_0 in build/signoff/ingress/ir/VDD.voltage.csv
    FAIL ir VSS u_crossbar: top's drop at the feed vias worst 11.45 mV (1.64%, at most 1.5%) at M6 (244.176, 160.893), mean 0.86 mV (0.12%), over 324 vias
    PASS ir VSS u_crossbar: worst feed via and partition 11.45 + 5.78 mV = 17.22 mV (2.46%, at most 3.0%), the partition's at FILLER_168_4887 in build/signoff/crossbar/ir/VSS.voltage.csv
    note ir VSS u_crossbar: under the partition's own feed currents (largest 1.89 mA) the worst feed via drops 2.59 mV (0.37%) at M6 (391.056, 133.893), mean 0.86 mV
    PASS ir VSS u_ingress0: top's drop at the feed vias worst 1.50 mV (0.21%, at most 1.5%) at M6 (114.576, 93.933), mean 0.20 mV (0.03%), over 221 vias
    PASS ir VSS u_ingress0: worst feed via and partition 1.50 + 4.53 mV = 6.02 mV (0.86%, at most 3.0%), the partition's at clkbuf_macros_leaf_0 in build/signoff/ingress/ir/VSS.voltage.csv

The crossbar's VSS line fails because the analysis crowds 8.38 mA into the
via beside a middle pin point, the same model that gives the 6% node. Its
mean, 0.86 mV, does not depend on how the current is spread. The sums stay
under 3% on every rail of every partition even with the analysis' own via
currents. ``make ir-split-eco`` on E3 gives the same feed-via lines, and the
top's own cells at 0.41% and 0.38%, so both revisions fail ``ir-split`` on
this one line. ``make ir-nodes IR_NODES_DIR=build/signoff/eider_xbar-eco/ir``
gives the same partition figures as T7.

Not checked
-----------

* The analysis was not run again, and neither the grid nor an abstract was
  changed.
* The sum adds the worst via to the partition's worst drop, which need not
  lie under that via.
* The own-run via figure takes the feed currents of the partition's run,
  whose feeds are ideal. The via's own resistance would spread them a little
  more evenly.
* The top's M7 straps are held at the supply by the analysis, so their drop
  is not measured at either level. The straps are the block's supply pins.
* The partitions' database units are taken as nanometres when their feed
  boxes are matched with the top's vias. Every box matched exactly one via.

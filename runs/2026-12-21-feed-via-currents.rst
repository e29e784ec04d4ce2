Feed vias at the partitions' own currents
=========================================

In run C1 ``make ir-split`` and ``make ir-split-eco`` failed on one line, the
top's drop at the feed vias over the crossbar on ``VSS``::

    FAIL ir VSS u_crossbar: top's drop at the feed vias worst 14.69 mV (2.10%, at most 1.5%) at M6 (396.240, 160.893), mean 0.51 mV (0.07%), over 549 vias
    PASS ir VSS u_crossbar: worst feed via and partition 14.69 + 5.76 mV = 20.45 mV (2.92%, at most 3.0%), the partition's at FILLER_168_4887 in build/signoff/crossbar/ir/VSS.voltage.csv
    note ir VSS u_crossbar: under the partition's own feed currents (largest 1.42 mA) the worst feed via drops 1.95 mV (0.28%) at M6 (194.064, 133.893), mean 0.51 mV

Cause
-----

The check took each via's current from the top's drop analysis. That
analysis ties the crossbar's whole 203.9 mA to one node joined to the middle
and both ends of every pin rectangle, the model of the tool row
``eider_xbar:ir`` in signoff/pending, so the vias beside those joints carry
several times what the cells under them draw. The failing via, at the east
end of a ``VSS`` strap, carries 10.75 mA in the top's analysis, and the
crossbar's own run, fed at the same vias, draws 0.342 mA there. The analysis
holds the top's M7 straps at the supply (runs/2026-12-21-ir-nodes.rst), so
the top's own drop at a feed via is the drop across that via under the
current that the partition draws through it, and that current is the one
that the partition's own run gives at the same feed point. The stand-in had
inherited the fault that it stands in for.

Fix
---

``scripts/ir_split.py`` now takes each feed via's drop as the drop at its M7
end in the top's analysis plus the current that the partition's own run
draws at that feed point times the via's resistance as the analysis reads
it (the ``V6`` resistance of ``NET.tcl`` over the via's cuts in the DEF,
1.367 Ohm for the six cuts of every feed via here). The worst of these is
judged against the top's 1.5% and, with the partition's own worst drop,
against 3%. The current that the top's analysis puts through each via is
printed beside it as a note and is not judged. The check fails when a
partition has no own run, when a listed via has no voltage in the top's
analysis, or when the listed vias and the feed boxes of the partition's run
do not pair one to one. In C1 every partition's 357, 540 or 549 feed boxes
pair with the listed vias, their currents add up to the partition's current
(32.67 and 32.68 mA for an ingress copy, 203.86 mA for the crossbar), and the
M7 end of every feed via reads 0.00 mV.

Both targets were run on C1's sign-off output (the crossbar and
``u_ingress0``, whose copies read the same)::

    PASS ir VDD u_crossbar: top's drop at the feed vias under the partition's own currents worst 2.13 mV (0.30%, at most 1.5%) at M6 (391.696, 134.277), 1.56 mA x 1.367 Ohm + 0.00 mV above, mean 0.52 mV (0.07%), over 540 vias drawing 203.86 mA
    PASS ir VDD u_crossbar: worst feed via and partition 2.13 + 8.78 mV = 10.91 mV (1.56%, at most 3.0%), the partition's at clkbuf_macros_leaf_2 in build/signoff/crossbar/ir/VDD.voltage.csv
    note ir VDD u_crossbar: sign-off's single node (tool row eider_xbar:ir) puts 6.76 mA through the via at M6 (241.360, 161.277), 9.24 mV (1.32%), where the partition's own run draws 0.806 mA; mean 0.52 mV, 203.86 mA over the vias
    PASS ir VSS u_crossbar: top's drop at the feed vias under the partition's own currents worst 1.95 mV (0.28%, at most 1.5%) at M6 (194.064, 133.893), 1.42 mA x 1.367 Ohm + 0.00 mV above, mean 0.51 mV (0.07%), over 549 vias drawing 203.86 mA
    PASS ir VSS u_crossbar: worst feed via and partition 1.95 + 5.76 mV = 7.70 mV (1.10%, at most 3.0%), the partition's at FILLER_168_4887 in build/signoff/crossbar/ir/VSS.voltage.csv
    note ir VSS u_crossbar: sign-off's single node (tool row eider_xbar:ir) puts 10.75 mA through the via at M6 (396.240, 160.893), 14.69 mV (2.10%), where the partition's own run draws 0.342 mA; mean 0.51 mV, 203.86 mA over the vias
    PASS ir VDD u_ingress0: top's drop at the feed vias under the partition's own currents worst 0.63 mV (0.09%, at most 1.5%) at M6 (13.264, 34.917), 0.46 mA x 1.367 Ohm + 0.00 mV above, mean 0.13 mV (0.02%), over 357 vias drawing 32.67 mA
    PASS ir VSS u_ingress0: top's drop at the feed vias under the partition's own currents worst 0.68 mV (0.10%, at most 1.5%) at M6 (105.936, 93.933), 0.50 mA x 1.367 Ohm + 0.00 mV above, mean 0.13 mV (0.02%), over 357 vias drawing 32.68 mA

Both targets now exit 0, and the project's row ``ir-split`` has left
signoff/pending. The tool row ``eider_xbar:ir`` stays, with the node's
4.36% and 2.10%, and ``make ir-split`` stands in for it.

Figures
-------

C1's sign-off output, before and after the change. The ECO revision gives
the same feed-via figures in both, and 0.40% and 0.46% at the top's own
cells.

.. list-table::
   :header-rows: 1
   :widths: 46 12 27 15

   * - Line
     - Limit
     - Before
     - After
   * - top's own cells, ``VDD`` / ``VSS``
     - 1.5%
     - 0.39% / 0.46%
     - 0.39% / 0.46%
   * - feed vias over ``u_crossbar``, ``VDD``
     - 1.5%
     - 9.24 mV (1.32%)
     - 2.13 mV (0.30%)
   * - feed vias over ``u_crossbar``, ``VSS``
     - 1.5%
     - 14.69 mV (2.10%), FAIL
     - 1.95 mV (0.28%)
   * - feed via and crossbar, ``VDD``
     - 3%
     - 18.02 mV (2.57%)
     - 10.91 mV (1.56%)
   * - feed via and crossbar, ``VSS``
     - 3%
     - 20.45 mV (2.92%)
     - 7.70 mV (1.10%)
   * - feed vias over an ingress copy, ``VDD`` / ``VSS``
     - 1.5%
     - 0.15% / 0.11%
     - 0.09% / 0.10%
   * - feed via and ingress, ``VDD`` / ``VSS``
     - 3%
     - 0.91% / 0.75%
     - 0.85% / 0.73%
   * - ``make ir-split``, ``make ir-split-eco``
     -
     - exit 2
     - exit 0

The mean via drop is the same before and after (0.52 and 0.51 mV on the
crossbar), because both models draw the same total through the same vias.
The largest own-run feed current in C1 is 1.56 mA (``VDD``) and 1.42 mA
(``VSS``), against 1.89 mA in T7 on the first outline's sparser M7 grid.

Bad case
--------

``make ir-split-case`` keeps its faults at the top's own cells and its
``VSS`` feed point without a via. Its partition run now draws 10 mA at the
feed point under the ``VDD`` via that the top's analysis loads with 8 mA,
twice the 5 mA that the case had before, and the check fails on it::

    FAIL ir VDD u_crossbar: top's drop at the feed vias under the partition's own currents worst 13.67 mV (1.95%, at most 1.5%) at M6 (20.000, 15.000), 10.00 mA x 1.367 Ohm + 0.00 mV above, mean 12.30 mV (1.76%), over 2 vias drawing 18.00 mA
    FAIL ir VDD u_crossbar: worst feed via and partition 13.67 + 12.00 mV = 25.67 mV (3.67%, at most 3.0%), the partition's at cell_q in tests/cases/ir_split_bad/own/VDD.voltage.csv
    note ir VDD u_crossbar: sign-off's single node (tool row eider_xbar:ir) puts 8.00 mA through the via at M6 (20.000, 15.000), 10.93 mV (1.56%), where the partition's own run draws 10.000 mA; mean 6.15 mV, 9.00 mA over the vias
    FAIL ir VSS u_crossbar: no via voltage at 1 of 2 feed points, first M6 (30.000, 25.000)

On a copy of the case with the earlier 5 mA the ``VDD`` lines pass at
6.83 mV (0.98%) and 18.83 mV (2.69%), which shows that the verdict follows
the partition's current and not the 8 mA of the top's analysis. The same
copy with that via given a single cut fails at 41.00 mV (5.86%).

Not checked
-----------

* Neither drop analysis was run again, and no grid, abstract or limit was
  changed.
* The partition's feed currents come from its own run, whose feeds are
  ideal. The via's resistance would spread them a little more evenly.
* The sum adds the worst via to the partition's worst drop, which need not
  lie under that via.
* The drop along the top's M7 straps is not measured at either level,
  because the analysis holds them at the supply (doc/integration.rst,
  section Supplies).

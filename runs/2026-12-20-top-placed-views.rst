Top on placed partition views
=============================

The top was taken through placement, the clock tree and global route while
the partitions were still at placement, with ``ABSTRACT_SOURCE=4_place``. The
top now asks its partitions only for their views up to placement, and for
their GDS only when its own GDS is built. Setup is at SS, hold at SS and FF,
with placement parasitics up to the tree and global-route parasitics at global
route. Every figure rests on the partitions' timing views and is an estimate.
The runs were ``make place-eider_xbar ABSTRACT_SOURCE=4_place`` and
``make cts-eider_xbar grt-eider_xbar ABSTRACT_SOURCE=4_place``, at 4 threads,
and the same for ``eider_xbar_eco``.

Spare cells
-----------

The 120 spare cells used to join the allocator fence and were piled by global
placement within 1.3 um of its west edge. They are now placed FIRM, on a
grid of 30 by 4 cells over the fence, each with a tie cell of its own beside
it. At commit 750e2e3 the grid runs from x 171.0 to 312.8 um at a pitch of
4.89 um, in rows at y 96.12, 100.44, 105.03 and 109.35 um. The kinds repeat
along each row, so every part of the fence holds each of them. Tapcell,
legalization and the tree stage leave them where they stand, and no cell
overlaps them.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - WNS ps
     - Allocator step ps
     - Slew violators
   * - f8963fc
     - ``eider_xbar``
     - +39.5
     - +213.4
     - 2, up to 333.1 ps
   * - 2c546c0
     - ``eider_xbar``
     - +38.0
     - +210.8
     - 0
   * - 2c546c0
     - ``eider_xbar`` ECO
     - +16.4
     - +139.9
     - 4, up to 346.7 ps
   * - 4cc71d8, 750e2e3
     - ``eider_xbar``
     - +38.6
     - +184.6
     - 1, 324.3 ps
   * - 4cc71d8
     - ``eider_xbar`` ECO
     - +39.3
     - +151.6
     - 27, up to 329.7 ps

The violators at f8963fc and at 2c546c0 (ECO) are the inverters after the
spine's selection registers, which drive the crossbar's ``sel_input`` and
``sel_strobe`` pins::

    _26257_/Y                             320.00  346.68  -26.68 (VIOLATED)

The allocator fence fills the spine's full height at its centre, right below
those pins, so the selection registers were placed beyond its ends, up to 115
um from the pins. Repair before legalization had left these nets just under
the limit. From 4cc71d8 the selection registers and their inverters are placed
inside the fence. What remains at placement is of the same kind on other
nets: the scan-enable tree inside the fence (ECO) and one scan output wire
from ``u_ingress2``, each within 10 ps of the limit after legalization.

The allocator step moves by up to 30 ps from one placement to the next with
no change near it, so the figures above do not separate the fence changes
from that spread.

Clock tree on placed views
--------------------------

The clock tree on the placed views failed. A placed partition has not had its
port buffers or its own tree yet, so its view gives the clock pin the whole
clock net as load (ingress 679 fF, crossbar 1,255 fF) and no insertion delay.
The tree builder then balanced the pins with 210 delay buffers::

    [INFO CTS-0036]  inserted 210 delay buffers
    aclk balanced to clk: target 3788.5 ps, mean 735.0 ps, 40 delay buffers
    setup wns slow -3085.6 ps
    hold wns fast -3775.5 ps

The crossbar's clock pin was reached at 4,801 ps and ``u_ingress1`` at 948 ps.
The run was stopped in setup repair. Views from the partitions' tree stage
(``5_cts``, clock pins of 12 fF and 16 fF) were written for the runs below,
on the top placed at 4cc71d8. The crossbar's tree stage was run for this
alone, from its placed database of the same commit.

Clock tree and global route on tree-stage views
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eider_xbar``
     - ``eider_xbar`` ECO
   * - setup WNS / TNS, SS
     - +13.0 / 0 ps
     - +13.6 / 0 ps
   * - hold WNS, SS / FF
     - +22.4 / +2.3 ps
     - +27.8 / +4.3 ps
   * - slew and capacitance violators
     - 0 and 0
     - 0 and 0
   * - hold buffers
     - 974
     - 947
   * - ``clk`` at the top's registers, SS
     - 415.2 to 483.3 ps
     - 417.7 to 482.3 ps
   * - ``clk`` at the partition pins, SS
     - 152.1 to 226.6 ps
     - 151.8 to 226.3 ps
   * - ``aclk`` at its registers, SS
     - 475.1 to 478.1 ps
     - 476.6 to 480.2 ps
   * - ``aclk`` balance to ``clk`` at the register file
     - 468.3 ps for 468.1 ps, 24 delay buffers
     - 469.7 ps for 463.3 ps, 24 delay buffers

The partitions' views add 167 to 246 ps (ingress) and 175 to 271 ps
(crossbar) of their own insertion at SS to the pin arrivals.

Global route of the base top did not converge in 50 passes::

    M2              433254         73757           17.02%             3 /  0 / 249
    M6              391568         83417           21.30%             8 /  0 / 10181
    Total          3185117        355669           11.17%            13 /  3 / 10555
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow that the congestion report places lies within 10 um of the
south edge, under ``u_ingress3`` and in the channel west of it, on the
``rx_data`` nets of that partition. Hold
repair put 974 delay cells on the top, 204 of them in front of partition pins
and 137 in the 10 um strip along the south edge, beside the partitions,
because no row lies between a port and the partition pin above it. Their
wires run along the partitions' south edge. The M6 overflow is not
placed by the report.

The hold cells in front of partition pins are at ``u_ingress3`` (88),
``u_crossbar`` (67) and ``u_ingress0`` (49), and 128 of those fed from ports
are on ``rx_data``. The tree reaches the four ingress clock pins at 152.1
(``u_ingress1``), 179.1, 199.6 (``u_ingress0``) and 210.4 ps
(``u_ingress3``). The port budgets count from the mean arrival at the top's
registers (443.5 ps), so the port registers of the two latest copies, with
their own 167 to 246 ps, capture after it and need hold cells, and the two
earliest need none.

Open after these runs
---------------------

* Global route of the top, on the hold cells in front of the ingress port
  pins. The four ingress clock pins differ by 58 ps, although the copies are
  the same.
* The views carry no slew limit on their pins, so the top never judges the
  slew into a partition. After the tree, ``u_ingress3/scan_en`` is reached at
  398 ps and ``u_ingress3/test_mode`` at 355 ps, at the end of 123 um wires
  into pins of 29 fF and 27 fF, which the partitions' tree-stage views still
  give. A design-wide limit of 320 ps in a trial copy of the constraints
  showed them and ``scan_out[20]`` (488 ps), and repair left all three.
* The 16 spare flops remain ``DFFHQNx1``. As scan flops, the stitching would
  stop on them, since it takes every ``SDFH`` cell for a chain.
* Nothing here is routed, extracted or signed off.

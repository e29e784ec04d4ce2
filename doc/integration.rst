eider-xbar integration notes
============================

eider-xbar is a hard block of about 480 by 160 um with its port pins on the
south edge, its AXI4-Lite, clock and reset pins on the north edge and its scan
pins on the west edge. The east edge has no pins. The chip places 16 of these
blocks as independent fabric planes. Both revisions, base and ECO, have the
same outline, pins and supply grid, and the ``REVISION`` register tells them
apart. Each revision is delivered as GDS, LEF, Liberty at SS, TT and FF, a
netlist, SPEF and SDC for each mode and corner, with a pin-order view for the
neighbouring block.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Pin
     - Functional
     - Shift
     - Clocks
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - all flops except the AXI4-Lite slave and register file
   * - ``aclk``
     - 2.222 ns
     - 10 ns
     - AXI4-Lite slave and register file

``aclk`` must be divided from ``clk`` outside the block, and the two must reach
the block's pins with their rising edges aligned. The block has no synchronizer
between them, and paths between the two clocks are timed as synchronous paths.
The timing views assume that the rising edges coincide at the pins, so any skew
that the chip leaves between them has to be budgeted by the chip. Inside, the
``aclk`` tree is balanced to ``clk`` at the register file. Both clock pins are
on the north edge, ``clk`` at the centre line.


Resets
------

``rst_n`` and ``aresetn`` are asynchronous and active low, and each is
synchronized inside the block on its clock. A reset pin must be held low
for at least 4 cycles of its clock. Each pin also reaches the outputs that
signal a transfer through one gate, so ``tx_valid``, ``tx_sop`` and
``rx_credit`` fall in the cycle in which ``rst_n`` falls, and the AXI4-Lite
ready and valid outputs in the cycle in which ``aresetn`` falls.

``rst_n`` is the reset of both link partners on each port. The chip must
reset the sender that feeds each rx link and the receiver behind each tx link
with the same ``rst_n``. While it is low, a sender holds no credits and a
receiver returns none. After it, each sender receives its credits from the
block, and each receiver returns the credits of its buffer. Neither side sends
a credit before cycle 16 after ``rst_n`` rises, and each partner's own reset
synchronizer must release it by cycle 15, so that no credit pulse meets a
counter still in reset. The cycles and
limits of both credit links are given in *eider-xbar ports and registers*,
sections Credits and Resets. The AXI4-Lite master is reset with ``aresetn``.


Pin placement
-------------

The 1,136 port pins are on the south edge in the neighbour's port-interleaved
order, eight groups of 142. Group n interleaves the ingress pins of port n with
the egress pins of port 7-n bit by bit, followed by the parity, valid,
start-of-cell and credit pairs. The position of each pin inside a group is
given in *eider-xbar ports and registers*, section South-edge pin order. Each
pin lies directly below the ingress partition pin that it connects to, so the
groups sit beneath the partitions as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 40

   * - Group
     - Ingress port
     - Egress port
     - Beneath
     - About, from the west edge
   * - 0
     - 0
     - 7
     - ``u_ingress0``
     - 0 to 56 um
   * - 1
     - 1
     - 6
     - ``u_ingress0``
     - 56 to 111 um
   * - 2
     - 2
     - 5
     - ``u_ingress1``
     - 123 to 179 um
   * - 3
     - 3
     - 4
     - ``u_ingress1``
     - 179 to 234 um
   * - 4
     - 4
     - 3
     - ``u_ingress2``
     - 246 to 302 um
   * - 5
     - 5
     - 2
     - ``u_ingress2``
     - 302 to 357 um
   * - 6
     - 6
     - 1
     - ``u_ingress3``
     - 369 to 425 um
   * - 7
     - 7
     - 0
     - ``u_ingress3``
     - 425 to 480 um

The 10.368 um channels between the partitions hold no pins, and the pin pitch
inside a group is about 0.39 um. The coordinates are estimates from the
planned outline, and the LEF of each revision holds the final ones.

The north edge holds the 106 AXI4-Lite pins above the register file, and
``clk``, ``aclk``, ``rst_n`` and ``aresetn``. The west edge holds the 50 scan
pins.

The pin-order view of each revision is a CSV table written from its final
database by ``make pin-order`` (``scripts/pin_table.tcl``). It lists the south
edge from west to east, then the north edge from west to east and the west
edge from south to north, followed by the shapes of the M7 supply pins. Each
row gives the edge, the pin, its group and position in the group, the centre
of the pin shape in um, its layer and its width along the edge. South pins are
counted in groups of 142 from the west, and pins on the other edges are
grouped by bus. The same target holds both tables to the order of *eider-xbar
ports and registers*, section South-edge pin order, and to the sides above,
and requires the two revisions' tables to be equal.


Supplies
--------

The supply nets are ``VDD`` and ``VSS``. The partitions route to M6 and have M6
straps as supply pins. The top routes to M7, and its M7 straps, which reach the
partition straps, are also the block's supply pins. The chip connects to them
from the layers above.

The static IR-drop limit is 3% per rail inside the block, shared as 1.5% in the
top grid and 1.5% in each partition grid. The block's analysis takes ideal
supply at its M7 pins, so the drop in the chip's grid above them belongs to the
chip's budget. The analysis assumes 6 mW per ``fakeram_256x128`` (8 in the
block) and 3 mW per ``fakeregfile_128x64`` (16), with standard-cell power from
the activity of the sustained workload.


Scan
----

Scan has one mode, shift, in which the tester drives both clock pins at 100
MHz with ``test_mode`` and ``scan_en`` at 1. ``test_mode`` at 1 also bypasses
the reset synchronizers and enables the clock gates. In functional operation
both pins are 0. Each chain runs on one clock only, with lockup latches where
it crosses between clock leaves of different skew.

A chain's length is its number of scan flops, since a lockup latch adds no
shift. The scan flop has only an inverting output, so a chain of odd length
returns its pattern inverted. The lengths below are those of the placed
netlists. The ECO revision adds its 8 flags to the top's ``clk`` chains, each
just ahead of the ``hit0`` register of its input, and its partitions are
those of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 24 24

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
     - Flops, base
     - Flops, ECO
   * - 0 to 3
     - ``u_ingress0``
     - ``clk``
     - 919 each
     - 919 each
   * - 4 to 7
     - ``u_ingress1``
     - ``clk``
     - 919 each
     - 919 each
   * - 8 to 11
     - ``u_ingress2``
     - ``clk``
     - 919 each
     - 919 each
   * - 12 to 15
     - ``u_ingress3``
     - ``clk``
     - 919 each
     - 919 each
   * - 16 to 19
     - ``u_crossbar``
     - ``clk``
     - 744, 745, 744, 745
     - 744, 745, 744, 745
   * - 20 to 22
     - top
     - ``clk``
     - 835, 835, 836
     - 840, 838, 836
   * - 23
     - top
     - ``aclk``
     - 47
     - 47


Port timing budgets
-------------------

The budgets below hold in functional mode at both corners. The minimum delay
for hold is 0 ps on all ports.

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 14 22

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - Left inside the block
   * - port data
     - ``rx_data``, ``rx_par``, ``rx_valid``, ``rx_sop``, ``tx_data``,
       ``tx_par``, ``tx_valid``, ``tx_sop``
     - ``clk``
     - 450 ps
     - 661 ps
   * - credits
     - ``rx_credit``, ``tx_credit``
     - ``clk``
     - 500 ps
     - 611 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``aclk``
     - 1,000 ps
     - 1,222 ps

The time left inside is the period less the budget, before the 35 ps setup
uncertainty. Each port and credit pin connects to a register in the ingress
partition directly above it, through at most the reset gate. One path crosses
the block within a cycle: ``s_axi_awready`` and ``s_axi_wready`` depend on
``s_axi_awvalid`` and ``s_axi_wvalid`` in the same ``aclk`` cycle, which leaves
222 ps inside the block for that path. The driving cell and load assumed at the
ports are stated in the constraints.


Views
-----

Each revision is handed off as the cell ``eider_xbar``, in the views below,
written from its final database after sign-off by ``make handoff-views`` and
``make handoff-sdc``. They are in ``build/handoff-views/eider_xbar/`` and
``build/handoff-views/eider_xbar_eco/``. The partitions' SDC is written the
same way, into a folder of each partition.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files
     - Contents
   * - Abstract
     - ``eider_xbar.lef``
     - The 478.656 x 166.86 um outline, the 1,296 signal pins with their
       layers, the ``VDD`` and ``VSS`` straps on M7 as supply pins, and an
       obstruction on M1 to M7
   * - Timing model
     - ``eider_xbar_SS.lib``, ``eider_xbar_TT.lib``, ``eider_xbar_FF.lib``
     - Setup and hold at the inputs, clock to output, the paths through the
       block from the resets, ``test_mode``, ``s_axi_awvalid`` and
       ``s_axi_wvalid``, and the insertion delay of both clock trees
   * - Constraints
     - ``eider_xbar_MODE_CORNER.sdc``, for ``func`` and ``shift`` at SS, TT
       and FF
     - The block's constraints as plain SDC, in ps and fF

The port pins on the south edge and the AXI4-Lite, ``aclk`` and ``aresetn``
pins on the north edge are on M5, the scan and test pins on the west edge on
M4, and ``clk`` and ``rst_n`` on M7. The obstruction covers the outline but a
strip of 0.108 um at the east edge, which holds no shapes.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Corner
     - Cell libraries
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup target, hold
   * - TT
     - 0.70 V, 25 C
     - power and IR drop, setup and hold
   * - FF
     - 0.77 V, 0 C
     - hold target, setup

Sign-off times both modes at all three corners, with 5% derates and
parasitics from one set of extraction rules.

Each timing model is written by OpenROAD's ``write_timing_model`` in a session
that holds the libraries of its corner alone, because with several corners
loaded the fast model gets the slow clock-to-output. The session reads the
routed database, its extracted parasitics and the partitions' models of the
same corner. The constraints are read with the clock tree built, both clocks
at their functional periods and ``test_mode`` and ``scan_en`` free, so the
model holds the scan ports' arcs as well as the functional ones. The driving
cell of the inputs is left out, because the writer counts the clock pin's
driver into every arc. The clock source latency is zero, and the chip adds
its own. ``VDD`` and ``VSS`` appear in the Liberty as inputs without
capacitance, and the LEF gives their connection.

Both revisions name the cell ``eider_xbar``, and their libraries are
``eider_xbar_CORNER`` and ``eider_xbar_eco_CORNER``. ``make
handoff-views-check`` requires the two LEFs to be equal in every line, and the
two Liberty files of each corner to have the same pins and the same timing
arcs (related pin, timing type and sense). Only the tables differ: on T7 and
E3 the LEFs had 10,761 equal lines, and each corner has 1,317 pins and buses
and 1,933 arcs in both.

The SDC files are written by OpenSTA's ``write_sdc`` from the block's own
constraints, read as sign-off reads them, after the clock tree and with
propagated clocks. Every value is written out, and no file reads a variable,
the environment or another file. The first line sets on-chip-variation
analysis for the derates. The input and output delays name as their
``-reference_pin`` the register whose clock arrival is nearest the mean, so
that the budgets count from the block's own tree. That register differs from
corner to corner, hence one file for each mode and corner. The files of one
mode differ in nothing else.

Sign-off also times recovery, removal and clock gating checks, which are
settings of the timer, not constraints. In shift mode ``test_mode`` holds the
clock gates open through their ``SE`` pin, and OpenSTA then passes only the
falling clock edge through a gate, because the gate's Liberty arcs for that
state are fall only. A session that is to time the registers behind the gates
in shift must make those pins don't-care (``set_logic_dc``).

``make handoff-sdc-check`` reads each file in a fresh OpenSTA session with the
level's final netlist and SPEF, the partitions by their models at the top. It
requires that no constraint matches nothing, that ``check_setup`` finds no
unconstrained endpoint or unclocked register other than the reset paths
bounded by ``set_max_delay``, the tied clock pins of the top's 16 spare flops
and the enables of the open gates, and that the worst setup and hold slack
equal sign-off's within 1 ps.

The memories inside the partitions (``fakeram_256x128`` in each ingress
partition, ``fakeregfile_128x64`` in the crossbar) have typical-only Liberty
models from the kit, used at every corner with a 10% derate each way. Every
port meets a register next to its pin, and no path joins a port to a memory
pin in either partition, so neither these views nor the partitions' own
models hold a memory delay. What rests on the memory models is the internal
timing that the views take as met: the SS and FF slack of the paths through
the memories, which sign-off reports, is an estimate, and so is the power of
the memories.


Hand-off reports
----------------

``make handoff-reports`` writes the timing, clock, slew and capacitance,
IR-drop and power reports of each revision into
``build/handoff-reports/REVISION/`` after ``make signoff``. They are read from
the revision's sign-off run and the partitions' runs, and a missing file or an
unreadable line stops the target. The ten worst setup and hold paths, the
clock latency and the skew of every mode and corner come from a separate
timing session per mode and corner on the final netlists and SPEF of all
levels, with the partitions flattened into the top.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``timing.txt``
     - setup and hold per mode (func, shift) and corner (SS, TT, FF): worst
       and total negative slack, endpoints and failing endpoints, the worst
       endpoint, in the sign-off view and in the flat view
   * - ``paths/MODE_CORNER_setup.rpt``, ``paths/MODE_CORNER_hold.rpt``
     - the ten worst paths, flat, with the clock paths expanded
   * - ``clocks.txt``, ``paths/MODE_CORNER_clocks.rpt``
     - insertion delay and skew per clock at the top's registers and at every
       register of every level, port skew and clock slew
   * - ``electrical.txt``
     - worst slew and capacitance with their limits, and the pins over them
   * - ``ir.txt``
     - static drop per rail and level, with the bound through two levels
   * - ``power.txt``
     - power at the sustained workload, by component and by level
   * - ``pins.csv``
     - the pin-order view (``make pin-order``)

The sign-off view times the top's own paths on the partitions' Liberty views,
and the flat view also times every path inside the partitions, so the worst
slacks of the two views can differ.

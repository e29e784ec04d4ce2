eider-xbar integration notes
============================

eider-xbar is a hard block of 478.656 by 166.86 um with its port pins on the
south edge, its AXI4-Lite, clock and reset pins on the north edge and its scan
pins on the west edge. The east edge has no pins. The chip places 16 of these
blocks as independent fabric planes. Both revisions, base and ECO, have the
same outline, pins and supply grid, and the ``REVISION`` register tells them
apart. Each revision is delivered as GDS, LEF, Liberty at SS, TT and FF, a
netlist, SPEF and SDC for each mode and corner, with a pin-order view for the
neighbouring block.


Clocks
------

The block is one layout signed off at two speed grades. The chip runs it at
either, with the same pins, views and scan.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 12 44

   * - Pin
     - 900 MHz grade
     - 1.0 GHz grade
     - Shift
     - Clocks
   * - ``clk``
     - 1.111 ns
     - 1.000 ns
     - 10 ns
     - all flops except the AXI4-Lite slave and register file
   * - ``aclk``
     - 2.222 ns
     - 2.000 ns
     - 10 ns
     - AXI4-Lite slave and register file

``aclk`` must be divided from ``clk`` outside the block, and the two must reach
the block's pins with their rising edges aligned. In functional mode ``aclk``
is ``clk`` divided by two with a 50% duty cycle, so it rises with every other
rising edge of ``clk`` and falls with the one between (the constraints give it
a period of two ``clk`` periods with its falling edge at one). Which of the two ``clk``
edges it rises with does not matter, because the block has no phase input and
takes the phase from ``aclk`` itself. In shift mode both pins carry the
tester's 100 MHz clock, again with rising edges aligned.

The block has no synchronizer between the two clocks, and paths between them
are timed as synchronous paths. The timing views assume that the rising edges
coincide at the pins, so any skew that the chip leaves between them has to be
budgeted by the chip. Inside, the ``aclk`` tree is balanced to ``clk`` at the
registers that exchange paths with the register file. Both clock pins are on
the north edge, ``clk`` at the centre line.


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
block, and each receiver returns the credits of its buffer. Cycles count from
cycle 0, the first ``clk`` cycle whose ending edge samples ``rst_n`` at 1.
Neither side sends a credit before cycle 16, and each partner's own reset
synchronizer must release it by cycle 15, so that no credit pulse meets a
counter still in reset. The cycles and limits of both credit links are given
in *eider-xbar ports and registers*, sections Credits and Resets. The
AXI4-Lite master is reset with ``aresetn``.

Either reset can be asserted alone. A core reset empties the switch and keeps
``CONTROL`` and ``PORT_ENABLE``, and an AXI reset keeps the traffic running and
returns ``CONTROL`` and ``PORT_ENABLE`` to 0 and 0xFF, as *eider-xbar ports and
registers*, section Each reset alone, lists in full.


Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Direction
     - Made of
     - Size
   * - across
     - 2 x 6.048 um side margins, 4 x 108.864 um ingress partitions,
       3 x 10.368 um channels
     - 478.656 um
   * - up
     - 6.48 um port strip, 91.26 um ingress row, 18.9 um spine, 48.06 um
       crossbar, 2.16 um margin
     - 166.86 um

The figures are those of the floorplan settings and scripts of the three
levels (``flow/eider_xbar/``, ``flow/ingress/`` and ``flow/crossbar/``). The
channel is the widest under 12 um that keeps the 119.232 um partition pitch on
both the 0.432 um placement grid and the 0.064 um M7 track pitch, so that every
ingress copy sees the same M7 straps.

Every copy is placed in R0. The abstract, as OpenROAD's ``write_abstract_lef``
writes it, has no ``SYMMETRY`` statement and so declares no other
orientation. The pin order allows no other either. The south-edge groups run
from west to east in the neighbour's order, so a copy mirrored about the y
axis (MY) would reverse them, and R180 or MX would turn the port pins to the
north. The neighbour therefore sits south of each copy, facing its south edge.

The origin of every copy must lie on a multiple of 1.728 um in x and 2.16 um
in y from the chip's origin. The top places its partitions on the grid where
sites, rows and the M4 and M5 tracks coincide (0.432 um across, 2.16 um up),
and 1.728 um is also 27 M7 tracks. On this grid the slice's pins lie on the
chip's M4, M5 and M7 tracks, as the kit's ``make_tracks.tcl`` lays them out
from the origin, and every M7 strap of the slice lies centred on an M7 track
of the chip.

The block needs no halo. Its rows and rails stop 0.108 um inside the side
edges, 1.08 um above the south edge and 2.16 um below the north edge, and its
obstruction on M1 to M7 covers the outline but a strip of 0.108 um at the east
edge, which holds no shapes. The east edge has no pins and can abut another
block. The chip must leave room to route to the pins on the other three edges,
so two copies side by side need a channel between them for the scan pins on
the west edge of the eastern copy. M8 and above are free over the whole
outline for the chip's wires and grid.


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
     - From the west edge, um
   * - 0
     - 0
     - 7
     - ``u_ingress0``
     - 6.5 to 60.5
   * - 1
     - 1
     - 6
     - ``u_ingress0``
     - 60.5 to 114.4
   * - 2
     - 2
     - 5
     - ``u_ingress1``
     - 125.8 to 179.7
   * - 3
     - 3
     - 4
     - ``u_ingress1``
     - 179.7 to 233.6
   * - 4
     - 4
     - 3
     - ``u_ingress2``
     - 245.0 to 298.9
   * - 5
     - 5
     - 2
     - ``u_ingress2``
     - 298.9 to 352.9
   * - 6
     - 6
     - 1
     - ``u_ingress3``
     - 364.2 to 418.2
   * - 7
     - 7
     - 0
     - ``u_ingress3``
     - 418.2 to 472.1

The port pins are on M5. The 10.368 um channels between the partitions hold
no pins, and the pin pitch inside a group is about 0.38 um, since an ingress
partition spreads its 284 port pins over 107.864 um of its south edge
(``flow/ingress/floorplan.tcl``). The coordinates above follow from the
floorplan scripts, and the pin-order view of each revision holds the final
centres.

On the north edge, ``aclk``, ``aresetn`` and then the 106 AXI4-Lite pins,
sorted by name, lie on M5 between 6.05 and 81.0 um from the west edge, west of
the crossbar and above the register file. ``clk`` and ``rst_n`` are on M7, at
the centre line (239.33 um) and 1.28 um east of it. The west edge holds the 50
scan pins on M4 along the spine, between 98.28 and 116.10 um from the south
edge, with ``scan_en`` and ``test_mode`` lowest and then ``scan_in[n]`` and
``scan_out[n]`` for chains 0 to 23.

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

The supply nets are ``VDD`` and ``VSS``, at 0.7 V for the drop analysis at
TT. The partitions route to M6 and have M6 straps as supply pins. The top
routes to M7, and its M7 straps, which reach the partition straps through V6
vias, are also the block's supply pins. They run the full height of the
outline in pairs, one pair every 5.184 um, each strap 0.544 um wide with
0.096 um between the two (``flow/pdn.tcl``, with the pitch in
``flow/eider_xbar/settings.mk``). The 2.16 um offset and the snap to M7 tracks
centre the ``VSS`` straps at 2.256 + 5.184k um from the west edge and each
``VDD`` strap 0.64 um east of its ``VSS`` strap. The feed points that
``make partition-sources`` writes from the grid show these places.

The chip connects to the straps from M8 and above. The block's analysis holds
every M7 pin shape at the supply over its whole length, so the chip's grid must
feed every strap, and the drop along the straps and in the chip's grid above
them is not in the block's 3% and must be counted by the chip.

The drop analysis takes its currents from sign-off's power check at TT on the
sustained workload. That check adds the specification's macro figures, 6 mW
per ``fakeram_256x128`` (8 in the block) and 3 mW per ``fakeregfile_128x64``
(16), to each macro's own power from its typical Liberty, which is 2.57 and
4.98 mW on the workload. The analysis therefore carries 8.57 and 7.98 mW a
macro, and the slice's figure below comes out 100.3 mW above the one with the
specification's macro figures alone (run C1, ``make macro-power``, from each
level's ``power/instances.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - As the analysis carries it
     - With the specification's macro figures
   * - each ingress copy
     - 22.87 mW
     - 17.72 mW
   * - crossbar
     - 142.70 mW
     - 63.03 mW
   * - slice, base revision
     - 240.67 mW
     - 140.40 mW
   * - slice, ECO revision
     - 240.70 mW
     - 140.43 mW

The chip should budget 240.7 mW a slice, 3.85 W for its 16 slices. It is the
figure at which every drop of the block was taken, and it covers the 140.4 mW
of the specification's macro figures. Both figures rest on the kit's
typical-only memory views and on standard-cell power from the workload's
activity, so both are estimates.

The static IR-drop limit is 3% per rail inside the block, shared as 1.5% in the
top grid and 1.5% in each partition grid, since the drops of the two levels
add. Each partition's own run is fed at the top's M6 to M7 vias over it. On the
grid these are 357 a rail over each ingress copy and 540 (``VDD``) and 549
(``VSS``) over the crossbar (``make partition-sources``). ``make ir-split``
(``scripts/ir_split.py``) reads sign-off's drop analysis of the top and the
partitions' own runs, and checks each rail in three ways. The worst drop at the
top's own cells must stay within 1.5%. At each feed via the top's drop is the
current that the partition's own run draws at that feed point times the via's
resistance in the top's analysis (1.367 Ohm for six ``V6`` cuts), added to the
drop at the via's M7 end. The worst feed via must stay within 1.5%, and within
3% with the partition's own worst drop.

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 12 22

   * - Drop
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - top's own cells
     - 1.5%
     - 0.39%
     - 0.46%
     - C1, ``make ir-split``
   * - top at the feed vias over ``u_crossbar``
     - 1.5%
     - 0.30%
     - 0.28%
     - C1, ``make ir-split``
   * - top at the feed vias over an ingress copy
     - 1.5%
     - 0.09%
     - 0.10%
     - C1, ``make ir-split``
   * - crossbar, own run
     - 1.5%
     - 1.25%
     - 0.82%
     - C1
   * - ingress, own run
     - 1.5%
     - 0.76%
     - 0.64%
     - C1
   * - worst feed via and the crossbar's own drop
     - 3%
     - 1.56%
     - 1.10%
     - C1, ``make ir-split``
   * - worst feed via and the ingress's own drop
     - 3%
     - 0.85%
     - 0.73%
     - C1, ``make ir-split``

On the ECO revision ``make ir-split-eco`` gives the same feed-via figures and
0.40% and 0.46% at the top's own cells, so both revisions pass. Sign-off's own
drop check reads 4.36% (``VDD``) and 2.10% (``VSS``) at the crossbar in both
and stays open as a tool row in ``signoff/pending``, because its analysis ties
each partition's whole current to one node joined to the middle and both ends
of every pin rectangle, so the crossbar's 203.9 mA enters at only 27 points of
its M6 straps. The same crowding puts 10.75 mA through one ``VSS`` feed via
(14.69 mV, 2.10%), where the crossbar's own run draws 0.34 mA.
``make ir-split`` prints these figures of the top's analysis beside its own
and does not judge them (C1, runs/2026-12-21-feed-via-currents.rst).


Scan
----

Scan has one mode, shift, in which the tester drives both clock pins at 100
MHz with ``test_mode`` and ``scan_en`` at 1. ``test_mode`` at 1 also bypasses
the reset synchronizers and enables the clock gates. In functional operation
both pins are 0. Each chain runs on one clock only, with lockup latches where
it crosses between clock leaves of different skew. In shift the scan ports
have input and output delays of 3 ns, on ``clk`` for chains 0 to 22 and on
``aclk`` for chain 23.

A chain's length is its number of scan flops, since a lockup latch adds no
shift. The scan flop has only an inverting output, so a chain of odd length
returns its pattern inverted. The ECO revision adds its 8 flags to the top's
``clk`` chains, each just ahead of the ``hit0`` register of its input, and its
partitions are those of the base revision. The lengths are those of the scan
flush of every level's final database in run C6 (release 1.2).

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
     - 835, 839, 840
   * - 23
     - top
     - ``aclk``
     - 68
     - 68


Port timing budgets
-------------------

The budgets below hold in functional mode at every corner and at both
grades, since they are absolute times. The minimum delay for hold is 0 ps on
all ports.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 12 15 15

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - Left inside, 900 MHz
     - Left inside, 1.0 GHz
   * - port data
     - ``rx_data``, ``rx_par``, ``rx_valid``, ``rx_sop``, ``tx_data``,
       ``tx_par``, ``tx_valid``, ``tx_sop``
     - ``clk``
     - 450 ps
     - 661 ps
     - 550 ps
   * - credits
     - ``rx_credit``, ``tx_credit``
     - ``clk``
     - 500 ps
     - 611 ps
     - 500 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``aclk``
     - 1,000 ps
     - 1,222 ps
     - 1,000 ps

The time left inside is the period less the budget, before the 35 ps setup
uncertainty. Each port and credit pin connects to a register in the ingress
partition directly above it, through at most the reset gate. No path crosses
the block within a cycle. The AXI4-Lite readies follow registered state, so
that no output depends on an input in the same ``aclk`` cycle (*eider-xbar
ports and registers*, section AXI4-Lite).
The constraints drive every input from a
``BUFx4_ASAP7_75t_L`` and load every output with 4 fF, for a neighbour's
register or port buffer close by.


Views
-----

Each revision is handed off as the cell ``eider_xbar``, in the views below,
written from its final database after sign-off by ``make handoff-views`` and
``make handoff-sdc``. They are in ``build/handoff-views/eider_xbar/`` and
``build/handoff-views/eider_xbar_eco/``. The partitions' SDC is written the
same way, into a folder of each partition. Both speed grades share one layout,
so the LEF and the timing models serve both, and only the SDC is written for
each grade.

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
     - ``eider_xbar_MODE_CORNER.sdc`` (900 MHz) and
       ``eider_xbar_1ghz_MODE_CORNER.sdc`` (1.0 GHz), for ``func`` and
       ``shift`` at SS, TT and FF
     - The block's constraints as plain SDC, in ps and fF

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

The models are written from the 1.0 GHz constraints, to which the layout is
built. Written from the 900 MHz constraints on run C1's top, the SS model has
the same pins and arcs and differs in one value, the falling maximum clock
tree path of ``aclk``, by 0.0001 ps (446.62595 against 446.62585 ps). The
crossbar's model differs in one value by 0.00005 ps and the ingress model in
none. These are rounding differences, so one set of models serves both
grades.

Both revisions name the cell ``eider_xbar``, and their libraries are
``eider_xbar_CORNER`` and ``eider_xbar_eco_CORNER``. ``make
handoff-views-check`` requires the two LEFs to be equal in every line, and the
two Liberty files of each corner to have the same pins and the same timing
arcs (related pin, timing type and sense). Only the tables differ: in run C1
the LEFs have 10,974 equal lines, and each corner has 1,317 pins and buses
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
level's final netlist and SPEF, the partitions by their models at the top,
and compares it with the sign-off run of its own grade (``eider_xbar-base``
for ``eider_xbar_func_SS.sdc``, ``eider_xbar_1ghz-base`` for
``eider_xbar_1ghz_func_SS.sdc``). A missing run, or a folder that holds
another run, fails the check. It requires that no constraint matches nothing,
that ``check_setup`` finds no unconstrained endpoint or unclocked register
other than the reset paths bounded by ``set_max_delay``, the tied clock pins of
the top's 16 spare flops and the enables of the open gates, and that the worst
setup and hold slack equal sign-off's within 1 ps.

``make release-pins`` holds the LEF and the pin-order view of both revisions
to those of release 1.0 in every pin. The reference tables in
``signoff/release-1.0/`` were generated by ``scripts/release_pins.py`` from
the LEF and pin-order view of run C1, which are the same in both revisions.
``eider_xbar_lef_pins.csv`` has a row for each rectangle of each LEF pin
(name, direction, use, layer and corners), and ``eider_xbar_pin_order.csv``
the rows of the pin-order view. Any pin that is added, dropped, renamed or
changed fails the check.

The memories inside the partitions (``fakeram_256x128`` in each ingress
partition, ``fakeregfile_128x64`` in the crossbar) have typical-only Liberty
models from the kit, used at every corner with a 10% derate each way. Every
port meets a register next to its pin, and no path joins a port to a memory
pin in either partition, so neither these views nor the partitions' own
models hold a memory delay. What rests on the memory models is the internal
timing that the views take as met. The SS and FF slack of the paths through
the memories, which sign-off reports, is an estimate, and so is the power of
the memories.


Hand-off reports
----------------

``make handoff-reports`` writes the timing, clock, slew and capacitance,
IR-drop and power reports of each revision into
``build/handoff-reports/REVISION/`` (900 MHz) and
``build/handoff-reports/REVISION_1ghz/`` (1.0 GHz) after ``make signoff``.
They are read from the revision's sign-off run and the partitions' runs of the
same grade, and a missing file or an unreadable line stops the target. The
ten worst setup and hold paths, the clock latency and the skew of every mode
and corner come from a separate timing session per mode and corner on the
final netlists and SPEF of all levels, with the partitions flattened into the
top.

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
     - the pin-order view (``make pin-order``), in the 900 MHz folder only

The sign-off view times the top's own paths on the partitions' Liberty views,
and the flat view also times every path inside the partitions, so the worst
slacks of the two views can differ.


Revisions
---------

The ECO revision changes one rule of the allocator. A multicast cell that has
won some but not all of its outputs outranks unicast requests, and multicast
heads that have won nothing, at its remaining outputs in both engines, as
*eider-xbar ports and registers*, section ECO revision, specifies. Its input
keeps every other unicast request, so a head that waits for a
stopped output holds back none of its input's unicast cells. Software
tells the revisions apart by the ``REVISION`` register.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Revision
     - ``REVISION`` (0x004)
     - Allocator
   * - base
     - 0x00010000
     - round robin, as *eider-xbar ports and registers*, section
       Allocation, specifies
   * - ECO
     - 0x00010001
     - partly served multicast heads first, then round robin

The values are ``BLOCK_REVISION`` in ``rtl/eider_pkg.sv`` and in the patch
``eco/allocator_priority.patch``. The ECO revision is built on the base top's
final database in two ways, and the patched RTL serves as the reference for
equivalence of both. The metal-only revision wires 130 of the base's 406
spare cells (122 gates and 8 flops) and adds, moves and resizes no cell. It
shares every layer below V1 with the base except M1, where its new VIA12
vias change the drawing. The all-layer revision is the metal-only one with 12 cells of
the allocator's paths at a faster Vt (run C10). The partitions, the floorplan,
the pins, the supply grid and the clock tree are those of the base revision,
and the checks under Pin placement and Views hold the pin tables and the
LEFs of all three equal, so any revision can stand at any of the 16 places.
Only the tables of the Liberty views differ. The ECO's worst setup path lies
inside the allocator step. In run C10 it has 89.5 ps of slack at SS at
900 MHz in the metal-only revision, where the base has 221.6 ps, and at
1.0 GHz the metal-only revision misses by 21.5 ps while the all-layer
revision has 1.7 ps (112.7 ps at 900 MHz).

eider-xbar specification
========================

eider-xbar is the eight-port multicast crossbar slice of a switch fabric chip.
The chip carries 16 slices as independent fabric planes. The slice runs at
900 MHz in ASAP7 and is hardened as a top level with two kinds of partition.

Cells are 64 bytes, carried as eight 64-bit beats, one cell per eight-cycle
slot on each port. Each input buffers its cells in a single-port SRAM and keeps
unicast virtual output queues (VOQs) and a multicast queue. A central allocator
matches inputs to outputs once per slot for each of two crossbar planes, and
each plane writes into a 16-cell buffer per output. Ports use credit links, and
configuration sits behind a 32-bit AXI4-Lite slave. The cycle-level behaviour
at the ports and registers is specified in *eider-xbar ports and registers*,
and cycle numbers in this document follow its definition.

RTL freeze
----------

The RTL is frozen from the first full pass, at the commit that carries this
section. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason. The ECO
revision (``eco/``) is the one planned change after the freeze.

Sizes in this document are derived from the cell counts and areas measured
in the synthesis at commit 7340f44 (section Die outline), which the freeze
keeps. The die outlines join the
limits as goals on ``die_area_um2`` (ingress 108.864 x 91.26 um, crossbar
314.496 x 48.06 um, top 483.552 x 166.86 um with channels of 12 um), and line
and branch coverage runs in the landing checks (``make coverage``). The top's
outline is 478.656 x 166.86 um, below its goal (see Floorplan).


Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 14 12 20

   * - Level
     - Module
     - Instances
     - Cells (own), synthesis at 7340f44
     - ``cells`` ceiling
     - Macros
   * - top
     - ``eider_xbar``
     - 1
     - 14,693
     - 28,000
     - none
   * - ingress partition
     - ``ingress``
     - ``u_ingress0`` to ``u_ingress3``, all R0
     - 18,663 each
     - 40,000
     - 2 ``fakeram_256x128``
   * - crossbar partition
     - ``crossbar``
     - ``u_crossbar``
     - 15,582
     - 38,000
     - 16 ``fakeregfile_128x64``

The slice synthesizes to 104,927 cells and 24 macros, against the
specification's estimate of about 113,000. ``u_ingress<n>`` receives ports 2n
and 2n+1 and carries the egress of ports 7-2n and 6-2n, whose pins lie beneath
it. The ``cells`` ceilings are twice the specification's estimates (20,000,
19,000 and 14,000) and catch only gross errors, because the counts move by
about half with synthesis settings alone (R11). Area is held by the utilization targets and, from RTL
freeze, by a die-area goal.

The sizing parameter is ``CELL_ENTRIES`` in ``eider_pkg``, the cell entries per
ingress port. It is planned at 64 and may be set between 48 and 64 after the
first synthesis to bring the ingress partition nearest 20,000 cells. It stays
at 64, because the ingress partition is below 20,000 cells at every value
(15,939 at 48). It is not overridden at instantiation.

The sign-off configurations are ``signoff/eider_xbar.toml``,
``signoff/ingress.toml`` and ``signoff/crossbar.toml``. The ECO revision is
built as the level ``eider_xbar_eco`` from the base top's final database
(section ECO implementation) and signed off as the variant ``eco`` of the
top's configuration.


Data path
---------

Each ingress port pairs the beats it receives and writes them into its
``fakeram_256x128``, four rows per cell entry. Beside the SRAM the port keeps,
in flops, a free list, eight unicast VOQs as linked lists (a next-pointer array
with a head, tail and count per output) and a multicast queue of entries with
their 8-bit destination bitmaps. A scheduler posts one request per queued cell
to the allocator, by round robin over the nine queues, with at most four
requests outstanding per queue. On a grant the port reads the cell out of the
SRAM and sends it to the crossbar. An input sends at most one cell per slot,
because its SRAM reads one cell per slot. When an output stops returning
credits, its VOQs grow until the shared buffer is full, and only then does the
port stop returning credits to its sender. No cell is lost.

Each ingress partition also carries the egress path of the two ports whose pins
lie beneath it, through registers from its north edge to its south-edge pins,
and passes their ``tx_credit`` pulses the other way. No top-level wire runs
under a partition.

The crossbar partition holds two planes. A plane is eight 64-bit 8:1 selectors,
one per output, each fed by all eight input buses, so a multicast cell reaches
several outputs in one pass. Each plane output writes a
``fakeregfile_128x64`` of 16 cells. An order FIFO of 32 plane bits per output
records the grant order, and the egress side reads the buffer named at its
head, one cell per slot while it holds a credit, starting a cell only after its
first beat has been written. Cells from one input to one output therefore leave
in grant order. The order between the unicast and multicast queues of one input
is free.


Pipeline and latency
--------------------

The allocator walks the outputs during a slot and issues all of the slot's
grants together from its grant register, as one grant per input to the ingress
partitions and one selection per plane and output to the crossbar. The cells
then move in one aligned transfer. This keeps each input to one cell per slot
and keeps each buffer's write port free of overlap.

The requirement bounds the time from grant to the first beat written into an
output buffer at 10 cycles, uncontended, across the spine. The grant is counted
from the allocator's grant register (cycle G), and the budget is as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Event
     - Place
   * - G
     - grant register
     - allocator, spine centre
   * - G+1
     - spine register
     - top
   * - G+2
     - grant input register
     - ingress, north edge
   * - G+3
     - SRAM address register (VOQ head or multicast head)
     - ingress
   * - G+4
     - beats 0 and 1 read out of the SRAM
     - ingress
   * - G+5
     - beat 0 in the cell output register
     - ingress, north edge
   * - G+6
     - beat 0 in the input register
     - crossbar, south edge above the source partition
   * - G+7
     - beat 0 in the plane output register after the 8:1 selector, written
       at the end of the cycle
     - crossbar, at the output's column
   * - G+8
     - beat 0 held in the buffer
     - output buffer

Beat 0 is in the buffer 8 cycles after the grant register, which leaves a
margin of 2 cycles against the bound. The margin can pay for a read phase of
the single-port SRAM or for one more register across the crossbar's width, if
placed timing asks for either.

The walk itself is allocation and takes 9 cycles. Counted from the engine's
decision instead of the grant register, the figure grows by 9-j cycles for
walk position j in engine 0 and by 8-j cycles in engine 1. A lone cell to the
first output of the walk decided by engine 0 is therefore in its buffer 17
cycles after the decision (R9). The latency script reports both figures for each output and plane.

Egress starts a cell once its order FIFO entry is visible (G+8) and it holds a
credit, and beat 0 reaches the tx pins 4 cycles after the start. An uncontended
cell therefore leaves 12 cycles after its grant. From beat 0 on the rx pins to
beat 0 on the tx pins, an uncontended unicast cell takes 28 to 42 cycles and a
multicast cell 27 to 41, depending on where in the walk its request arrives.


Partition boundaries
--------------------

Each partition port is registered next to its pin. The top adds one spine
register between the allocator and each partition and none between partitions.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Signals
     - Launched
     - Top
     - Captured
   * - ``req_*``
     - ingress output register, p+1
     - spine register, p+2
     - allocator input register, p+3
   * - ``gnt_*``
     - allocator grant register, G
     - spine register, G+1
     - ingress grant register, G+2
   * - ``sel_*``
     - allocator grant register, G
     - spine register, G+1
     - crossbar selection register, G+2
   * - ``port_enable``
     - register file, x
     - spine register, x+1
     - ingress register, x+2
   * - ``cell_data``, ``cell_valid`` to ``in_data``, ``in_valid``
     - ingress cell output register, G+5+b
     - none
     - crossbar input register, G+6+b
   * - ``eg_data``, ``eg_par``, ``eg_valid``, ``eg_sop``
     - crossbar egress output register, e+2+b
     - none
     - ingress north input register, e+3+b
   * - ``eg_credit``
     - ingress north output register, c+2
     - none
     - crossbar input register, c+3
   * - ``readout``
     - crossbar, e+2
     - none
     - allocator input register, e+3
   * - ``ev_cell_in``, ``ev_par_drop``, ``ev_bitmap_drop``
     - ingress
     - none
     - event counters in the spine

Here p is the cycle in which a request is posted, b the beat number, e the
cycle in which egress starts a cell, c the cycle of a ``tx_credit`` pulse on
the pins and x the first cycle in which the register file holds a new
``PORT_ENABLE``.


Allocator
---------

The allocator is top-level logic at the centre of the spine. It follows the
central arbiter of *Scalable Broadcast Switch Architecture*, Section II.
Requests from all inputs are collected in one place, a chain of arbiter stages
passes each decision on to the next, and a multicast grant clears its bit in
the bitmap before the bitmap moves to the next stage, so one multicast cell can
win several outputs in one slot. The same section has the output buffer of each
crossbar plane report its state to the arbiter, which uses the free space of
each buffer to decide which plane a cell takes. Section III of the paper notes
that unicast and multicast requests are arbitrated together and that one
broadcast packet can be assigned several outputs at once.

Per input, the allocator keeps a count of outstanding unicast requests for each
output (at most four) and a 4-entry multicast FIFO whose head holds the
residual bitmap. Keeping the unicast requests by output, rather than as one
FIFO, stops requests for an output without credit from blocking the others
(R2).

Two engines serve the two planes. Engine 0 visits walk position j in cycle j
of the slot and engine 1 visits it in cycle j+1, so the walk repeats every 8
cycles, and in cycle 8 engine 1 finishes slot s while engine 0 starts slot
s+1. The walk of slot s starts at output s mod 8, so the first output advances
by one each slot and no output is always visited last (R18). Engine
0 chooses the plane at each output, the one whose buffer is less full, and
engine 1 serves the other. A slot state per input (free, unicast-taken or
multicast-locked) keeps each input to one cell per slot. Both engines read and
write it, and it is held in two copies by slot parity because the shared cycle
works on two slots. The winner at each output is chosen by round robin. One
occupancy counter per plane and output is raised at grant and lowered when the
crossbar reports a cell read out, and no grant may overfill a buffer. The full
rule, with the cycle in which each piece of state is read (R8), is in
*eider-xbar ports and registers*, section Allocation. The reference model
follows the same rule.

The step is a recurrence. The slot state, residual bitmaps and pointers left by
one cycle decide the next output's grant, and a register inside the step would
change who wins. The step therefore stays one cycle. To meet 1.111 ns at SS
0.63 V, the request vectors and round-robin masks for output k+1 are registered
during cycle k, which leaves only the masking by slot state, an 8-bit priority
pick and the state update in the loop. The allocator's registers are placed in
a small region at the spine centre, where SLVT cells may be used within the
block's cap of 32% of cells.

The ECO revision adds one flag per input, set while its multicast head has won
some but not all of its outputs. At each output, in both engines, flagged
multicast candidates are chosen ahead of all others. Where engine 1 can grant
a flagged head but would withhold it because its own input is a unicast
candidate of engine 0 in the same cycle, that unicast candidacy is dropped
instead, and only there. Everywhere else the input keeps its unicast candidacies, so a head that
waits for a stopped output holds back none of its input's unicast cells. This is the retry priority
of *Implementation of a B-Link Interface Logic for a SCI Interconnect* (Section
III.2, item 2, queue allocation protocol), where a packet sent again after a
retry request is marked so that the receiver takes it ahead of other packets.
The flag is set by a win at output k and read at output k+1, inside the
one-cycle loop. The trial netlist therefore includes a placed trial of the
patched allocator (R12), and the floorplan leaves whitespace and spare cells
beside the allocator. The ECO may add or move at most 300 top-level cells, and
its new flops join existing clock leaves and scan chains. Partitions,
floorplan and clock tree stay frozen.

ECO implementation
~~~~~~~~~~~~~~~~~~

The RTL change is the patch in ``eco/``, which the ECO levels synthesize
only as the reference for equivalence. In the patch an input is favored in
an engine when its flag is set and it has a multicast candidacy there with
its slot free. A hit leaves the residual nonempty, so such a head is
partial, and the definition needs no test of the residual on the
allocator's one-cycle path. In engine 0 the candidacy is read from
``hit0_open`` alone, which implies ``hit0``, so each favored term is one
gate of three register outputs. An input yields its unicast candidacy at
engine 0 where ``yield0 = ~slot_start & won & hit1``. ``hit1`` is set only
where engine 1 can grant, so the yield is exactly the case in which engine 1
would otherwise withhold a favored head, and a favored head in engine 1 is
never withheld. ``make formal-eco`` proves the allocator's outputs equal,
from reset, to those of the rule as first written
(``formal/allocator_priority_reference.patch``), and ``make
formal-eco-case`` must find a counterexample to a patch whose engine 0
favors a head without its flag.

Both ECO revisions are built from the release 1.3 base top by wiring its
spare cells (below). The all-layer script of release 1.2
(``flow/eider_xbar_eco/eco.tcl``, with its ``place.tcl``, ``hold.tcl`` and
``fix.tcl``) implemented that release's rule on the release 1.2 base and runs
at commit 27e8e36 only. It is kept in the tree, and neither the build nor CI
runs it.


Metal-only ECO revision
~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision is also built as a metal-only change (level
``eider_xbar_metal``): it shares every cell, its place and the M1 layer with
the base top, and differs from it in V1 and M2 to M7 alone. The change is the
logic between nets that the base keeps (``eco/allocator_cuts.v``). Per input
these are the two candidacies at the picks, the grants, the pop, the reset and
the outputs (QN) of ``hit0``, ``hit0_open``, ``hit1``, ``unicast0`` and
``unicast1``, and the allocator's ``slot_start``. With a favored candidacy
``won`` and'ed with the multicast candidacy, each pick's request is::

    request0 = (candidate0 & ~yield0 & ~any_favored0) | favored0
    request1 = (candidate1 & ~any_favored1) | favored1

because a favored candidacy implies that its engine has one, a yielding
input has only a unicast candidacy in engine 0 when no input is favored
there, and engine 1's patched candidacy differs from the base one only for
favored inputs. Only the candidacy arrives late, so the loop gains one
complex gate. The flag is a
spare flop whose D is ``~rst & ~pop & (won | win0 & hit0 | win1 & hit1)``.

Two base changes make those nets exist. The candidacy, grant, pop and reset
signals carry keep attributes, and the arbiter module keeps its hierarchy
through synthesis. A keep on a net alone was not enough: synthesis copied
the candidacy logic into the arbiter, which then read the candidacy
registers by other paths, and with the roots driven by the patch 711
register next states still differed from the patched RTL. The revision
value comes from ``rtl/revision_ties.sv``, a TIEHI and a TIELO for every
bit, so that the change moves one connection per changed bit. Neither change
alters a function.

The stages run on the base top's final database.

* ``assign`` (``flow/eider_xbar_metal/assign.tcl``) finds each candidacy's
  root by function (``scripts/eco_points.py``) and its polarity, maps the
  change onto the families of the free spares (``scripts/eco_spares.py``),
  and gives each patch cell the free spare of its family nearest the pins
  that its nets already have, the cells that drive a request first. A
  family whose need exceeds its free spares is left out and the change is
  mapped again, and the stage stops with the missing families named when no
  mapping fits.
* ``edit`` (``flow/eider_xbar_metal/edit.tcl``) moves pins between nets only.
  Spare inputs leave their ties, each root's old driver moves to a new net
  that feeds the patch, the request drives the root, and the flipped
  revision bits move to their other tie. A timing-driven refinement then
  moves a patch cell or flag on a failing path to another free spare of its
  family within 40 um, or trades the spares of two patch cells of one
  family, where the worst setup slack at SS under the build's 1.0 GHz
  constraints rises, or stays and the sum of negative slacks rises. It
  times the base's nets on their extracted wires and estimates only the
  changed nets, with the signal wire resistance and capacitance scaled by
  1.5 and 1.3 to match routed changed nets. The changed nets lose their wires
  and are routed globally on the guides of the rest, and the changed netlist
  is compared with the resynthesized patched RTL as in the all-layer change.
* ``route`` routes the changed nets in detail.
* ``fix`` (``flow/eider_xbar_metal/fix.tcl``) gives an endpoint under 5 ps of
  hold at FF the nearest free spare delay cell or buffer, unless it lowers
  the worst setup slack. No cell is added, moved, resized or given another
  Vt.

Its sign-off configuration (``signoff/variant/metal.toml``) keeps ports,
clock tree, placement, base layers, pins, pin order and outline, freezes M1,
names no exception, and has goals of 0 cells added and 0 moved.
``make mask-diff`` lists the GDS layers that differ between the base and the
metal-only revision and fails when one below V1 does.

On the release 1.3 base the all-layer ECO revision (level
``eider_xbar_eco``) is the metal-only revision with the cells of its failing
allocator paths at the next faster Vt (``flow/eider_xbar_eco/swap.tcl``).
A Vt keeps the footprint and pins, so it adds and moves no cell and changes
no wire, and it is signed off with its own goals (at most 300 cells added,
none moved).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 7 23 12 18

   * - Use
     - Macro
     - Count
     - Organization
     - Power for IR, specification
     - Power carried by the analysis (C1)
   * - ingress cell buffer
     - ``fakeram_256x128``, single port, 16.72 x 84.0 um
     - 8
     - 64 entries of 4 rows, two beats per row
     - 6 mW each
     - 8.57 mW each (2.57 of its own)
   * - plane output buffer
     - ``fakeregfile_128x64``, one read and one write port, 8.36 x 33.6 um
     - 16
     - 16 cells of 8 beats
     - 3 mW each
     - 7.98 mW each (4.98 of its own)

The macros sit behind the wrappers ``sram_sp_256x128`` and
``sram_1r1w_128x64``. Clock gates (``ICGx*`` with ``SE`` on ``test_mode``) and
reset synchronizers are wrapped as well (``clock_gate``,
``reset_sync``). The kit's Liberty for both macros is typical only, so a 10%
derate is applied to their timing, and timing and power figures that rest on
them are estimates. The register file's shipped behavioural model has the
wrong ports, so the project keeps a corrected model.


Sizes and margins
-----------------

Port bandwidth
~~~~~~~~~~~~~~

A port carries one 64-bit beat per cycle, so its line rate is 64 b x 900 MHz
= 57.6 Gb/s, one 512-bit cell per slot. The testbench computes the egress rate
from its clock period of 1.111 ns, and a port that sends a cell in every slot
reports 512 b / (8 x 1.111 ns) = 57.606 Gb/s. This is the best value the bench
can show. The goal (``bench_port_gbps`` at least 57.6) therefore leaves 0.01%,
so one idle slot in about 10,000 on the worst port fails it.

Inside the slice each input reads one cell per slot, and each output can take
two cells per slot, one per plane, while egress drains one. The planes give the
output buffers a speed-up of two.

SRAM schedule
~~~~~~~~~~~~~

The ingress SRAM has one port, 128 bits wide, so each access moves two beats.
A port at line rate writes 4 rows and reads 4 rows per slot, which is 8
accesses in 8 cycles, and the macro is fully used. The reads of a granted cell
take the address cycles G+3, G+5, G+7 and G+9. Grants come every 8 cycles, so
reads hold alternate cycles and writes take the others.

.. list-table::
   :header-rows: 1

   * - Cycle
     - G+3
     - G+4
     - G+5
     - G+6
     - G+7
     - G+8
     - G+9
     - G+10
   * - Access
     - read row 0
     - write
     - read row 1
     - write
     - read row 2
     - write
     - read row 3
     - write

Received beats complete a row every two cycles, and a row waits at most one
cycle for a write cycle, because reads have priority. The register files in the
crossbar have separate read and write ports. A buffer is written one beat per
cycle in G+7 to G+14, and egress reads a beat at least one cycle after it was
written.

Outstanding requests per VOQ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unicast request posted in cycle p can be granted from cycle p+5, and the port
sees the grant in G+3. Take one VOQ that wins its output at engine 0 in every
slot. Its grant in slot s, whose walk begins in cycle W, is seen by the port
at W+12 wherever the output stands in the walk, and the request posted then can be granted from W+17. If
the scheduler's round robin over nine queues delays that post by up to 8
cycles, the new request can be granted from W+25. Cycle W+16 is the first
cycle of the walk of slot s+2 and W+24 that of slot s+3, so the output can be
granted in the first slot whose walk reaches it at or after those cycles. A
request therefore stays outstanding for the following number of slots.

.. list-table::
   :header-rows: 1

   * - Output in that slot
     - Post without delay
     - Post delayed 8 cycles
   * - first of the walk
     - 3
     - 4
   * - any other
     - 2
     - 3

With four requests outstanding per VOQ, a VOQ can be granted in every slot in
the worst case.

Cell entries per ingress port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The posting rule can hold 36 cells as outstanding requests at once (nine queues
with four each). The credit loop of an uncontended cell, from the sender
spending a credit to the credit coming back, takes about 30 to 45 cycles, which
is four to six cells at line rate. 48 entries cover the sum of 42, and 64 fill
the 256-row macro at four rows per entry. Throughput does not depend on the
choice, because each input is limited to one cell per slot by its SRAM and by
the allocator. The depth only sets how long an input can absorb a blocked
output before it stops returning credits.

Output buffers
~~~~~~~~~~~~~~

A ``fakeregfile_128x64`` holds 128 words of 64 bits, which is 16 cells of 8
beats. The occupancy loop for one plane and output runs from a grant at engine
0's visit, through the write and the egress start, to the read-out report,
which a later visit uses from cycle e+5. Uncontended this is 22-k cycles for
output k, under three slots, so about three cells per plane keep an output
busy. The remainder absorbs the two cells per slot that the planes can deliver
to one output, and the 32 cells of both planes cover 32 slots of a receiver
that withholds credits. The order FIFO of an output has 32 entries to match.

Spine register spacing
~~~~~~~~~~~~~~~~~~~~~~

The allocator sits at the centre of the spine, so the farthest partition pins
are about 240 um away along it. The latency budget has one spine register on
each path between the allocator and a partition. Placed near the middle of its
run, it splits the longest path into two hops of about 120 um, within the rule
of at most 150 um between spine registers. Assuming about 1 ps per um for a
repeated M4 or M5 wire at the slow corner, a 150 um hop uses about 150 ps of
the 1,111 ps cycle and leaves most of it for the logic at each end.

The crossbar's input buses are the one place where a single
register-to-register hop runs further, up to about 300 um from an input
register above ``u_ingress0`` to the column of output 0 at the east end. The
2-cycle latency margin holds one more register for that hop if placed timing
needs it.

Die outline
~~~~~~~~~~~

The outline is derived from the measured cell area. The counts and areas
below are those of the synthesis at commit 7340f44, whose netlists run P4
placed (runs/2026-12-20-trial-placement.rst, kit cells of ``1_synth.stat``
without memories), and run C1 synthesizes the same counts. The cores were
sized on the first synthesis (commit b5474da: 18,581, 15,582 and 14,367
cells), and the later netlists fill them at the starting utilization.
Utilization counts macros, as OpenROAD does, so it is (cell area + macro
area) / core area.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - Ingress partition
     - Crossbar partition
     - Top
   * - cells, synthesis at 7340f44
     - 18,663
     - 15,582
     - 14,693
   * - the specification's estimate
     - 20,000
     - 19,000
     - 14,000
   * - cell area
     - 2,371 um²
     - 2,142 um²
     - 1,872 um²
   * - macro area
     - 2,809 um²
     - 4,494 um²
     - none
   * - starting utilization
     - 54%
     - 46%
     -
   * - core area at that utilization
     - 9,593 um²
     - 14,427 um²
     -
   * - core
     - 108.648 x 90.18 um
     - 314.28 x 46.98 um
     -
   * - die
     - 108.864 x 91.26 um
     - 314.496 x 48.06 um
     - 478.656 x 166.86 um

At the floorplan of run P4 the ingress partition reads 53.8% before scan
and 56.5% with its scan flops, and the crossbar 46.0% and 47.5%. The ingress
core's 90.18 um hold its 84 um SRAMs with their halo and a band of rows along
the south edge for the port registers, and its width is set by four copies
and three channels across the die (below). The crossbar is 48.06 um tall,
enough for its 33.6 um register files and the selector rows below them, and
314.496 um wide, two thirds of the die. The top-level cells go into the
spine and into the north row beside the crossbar, where the AXI4-Lite slave
and register file stand. Stacking the 6.48 um port strip, the 91.26 um
ingress row, the 18.9 um spine, the 48.06 um crossbar and a 2.16 um row gap
gives a die 166.86 um tall, close to 3:1 with its 478.656 um width.

The laid-out ingress partition is 108.864 um wide. A channel must be a
multiple of 0.432 um, where sites and the M3 to M5 tracks of both levels
coincide. The partition pitch must also be a multiple of the 0.064 um M7 track
pitch, so that the top's M7 straps cross every ingress copy at the same places
and the copies share one set of feed points. Channels that are multiples of
1.728 um meet both, and the widest under the 12 um limit is 10.368 um. An
11.664 um channel (27 x 0.432 um) would place the copies 1883.25 M7 tracks
apart. With 6.048 um side margins the die is 4 x 108.864 + 3 x 10.368 + 2 x
6.048 = 478.656 um wide. The top's M7 straps repeat every 5.184 um, 23 times
in the 119.232 um partition pitch.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything except the AXI4-Lite slave and register file
   * - ``aclk``
     - 2.222 ns
     - 10 ns
     - AXI4-Lite slave and register file, at the top only

Timing holds at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF.
Clock uncertainty is 35 ps for setup and 10 ps for hold.

``aclk`` is divided from the core clock outside the block, so both clocks reach
the boundary with rising edges aligned. The constraints declare them as two
clocks with aligned waveforms, and the top's configuration lists them as
related clocks. Paths between them are timed as synchronous paths and have no
synchronizer. A path from ``clk`` to ``aclk``, such as a counter read, has
one ``clk`` period, because every ``aclk`` edge is also a ``clk`` edge.
Partitions have ``clk`` only.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both clock
ports at 100 MHz with ``test_mode`` and ``scan_en`` at 1.

Speed grades
~~~~~~~~~~~~

The slice is one layout signed off at two speed grades, 900 MHz and
1.0 GHz, with the same function cycle for cycle, outline, pins and pin order.
At 1.0 GHz ``clk`` is 1.000 ns and ``aclk`` 2.000 ns, and every port budget
keeps its absolute value. Every level is built to the 1.0 GHz constraints
(``constraints/LEVEL_1ghz.sdc``, which set the period and read the level's
own constraints), and each level has a sign-off configuration for each grade
(``signoff/LEVEL.toml`` and ``signoff/LEVEL_1ghz.toml``). The bench runs with
``+period_ns=1.0`` at the faster grade, where a port carries 64.0 Gb/s.

Three changes gave the 1.0 GHz grade its room (runs/2026-12-22-1ghz-paths.rst).
The AXI4-Lite write readies follow registered state, because a path from an
AXI4-Lite input to an output has no time inside the block once 1,000 ps lie
outside each end of a 2,000 ps cycle. The crossbar's south inputs have 400 ps
outside in place of 60% of the period: the ingress partitions and the top's
spine register them just below the crossbar's pins on the same tree, and
they arrive at most 174 ps after the mean clock at its registers, while the
60% share left no room for the hold buffers that those inputs need at FF.
The base top repairs setup to 100 ps of margin, so that the ECO revision's
gates on the allocator step find room on its routed database, where only Vt
swaps remain. The ECO's masks are built for depth (section ECO
implementation).

Two fixes after run C2 change the levels' cells. The crossbar moves each
register that its tree builder hung more than 40 um from its leaf buffer to
the nearest leaf of the same tree (13 registers in C3), which took its worst
clock slew at TT from 91.8 to 40.1 ps. From C3 to C5 the partitions repaired
hold with 20 ps to spare, because flat timing read hold inside a partition
some ps worse than the partition alone (C2: +6.7 ps alone, -1.9 ps flat at
FF at ``u_ingress3``'s memory inputs), which took the ingress to 3,700 hold
cells and 3,249.3 um² of standard cells. That gap came from the clock pin's
net feeding two trees, and since the clock entry buffer (section Clock tree)
both partitions repair to 10 ps again (runs/2026-12-23-hold-at-cause.rst).


Resets
------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asynchronous at the pins and are synchronized in their domain, because no
ASAP7 scan flop has an asynchronous reset. Each level has a two-flop
``reset_sync`` on ``rst_n``, and the top has a second one for ``aresetn`` on
``aclk``. All flops therefore have a synchronous reset or none. With
``test_mode`` at 1 the synchronizer is bypassed and the reset follows the pin.

``rst_n`` is also the reset of both link partners on each port (R1). The
outputs that signal a transfer are gated by the raw reset pin of their domain,
so they fall as the reset asserts rather than two cycles later. What each
reset alone does is specified in *eider-xbar ports and registers*, section
Resets.


Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Row
     - Height
     - Contents
   * - north
     - 48.06 um
     - ``u_crossbar``, centred and 314.496 um wide, with the AXI4-Lite slave
       and register file beside it below the AXI4-Lite pins
   * - spine
     - 18.9 um
     - top-level logic: allocator at the centre, spine registers at most
       150 um apart, event counters
   * - south
     - 91.26 um, over a 6.48 um port strip
     - ``u_ingress0`` to ``u_ingress3``, west to east, ``u_ingress<n>`` above
       pin groups 2n and 2n+1, with 10.368 um channels between them

The partitions start at 54% (ingress) and 46% (crossbar) utilization. Plain
channels are at most 12 um wide.

Macro placement
~~~~~~~~~~~~~~~

Both macros have their pins on one long edge, the west edge in R0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Partition
     - Macro
     - Placement
   * - ingress
     - SRAM of local port 0 (port 2n)
     - flush with the west and north edges, MY, pins facing east into the
       partition
   * - ingress
     - SRAM of local port 1 (port 2n+1)
     - flush with the east and north edges, R0, pins facing west into the
       partition
   * - crossbar
     - 16 register files
     - along the north edge, one output column every 40 um in the west-to-east
       order of the egress pins (output 7 at the west end), plane 0 in MY and
       plane 1 in R0 side by side, so the pins of both face the column's
       selectors between them

The ingress SRAMs leave a band of rows across the full width along the south
edge for the port registers. Egress leaves each crossbar column straight down
toward the partition that carries its pins. Input buses enter at the crossbar's
south edge above their partition and run its width to all eight selectors, so
traffic between the outer ports crosses the full width inside the crossbar,
between registers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - south
     - the 1,136 port pins in eight groups of 142, in the neighbour's
       port-interleaved order
   * - north
     - AXI4-Lite (106 pins) above the register file, and ``clk``, ``aclk``,
       ``rst_n``, ``aresetn``, with ``clk`` at the centre line
   * - west
     - ``scan_in[23:0]``, ``scan_out[23:0]``, ``scan_en``, ``test_mode``
   * - east
     - none

Each ingress partition has its port pins on its south edge in the top's order,
directly above the top pins they connect to, its crossbar and spine pins on its
north edge between the SRAMs, and its scan pins on its west edge below the
SRAM. The crossbar has its pins on its south edge, with each input
bus above its source partition, each egress bus above the partition that
carries it, and the selection, read-out, clock and reset pins near the centre,
facing the spine.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals and supplies up to M6 and the top up to M7. Partition
supply pins are M6 straps, and the top reaches them with M7 straps, which are
also the top's supply pins (R13). Dense M5 and M6 straps run over the macros.

The static IR-drop limit of 3% per rail is shared as 1.5% at the top and 1.5%
in each partition, since the drops of the two levels add. A partition's IR
analysis is fed at the points where the top's M7 straps cross its M6 pins, so
the drop along its straps between crossings is counted (R14).

The specification assumes 6 mW per ``fakeram_256x128`` and 3 mW per
``fakeregfile_128x64``, which the limits give as ``macro_mw``. Sign-off's
power check adds that figure to each macro's own power from its typical
Liberty, so on the sustained workload the analysis carries 8.57 and 7.98 mW
a macro (section Memories). That is 17.15 mW of macros in each ingress
partition in place of 12 mW, and 127.68 mW in the crossbar in place of 48 mW,
concentrated in its 34 um macro row. Standard-cell power comes from the
activity of the same workload. The slice draws 240.7 mW as the analysis
carries it, and 140.4 mW with the specification's macro figures in place of
the macros' own power plus ``macro_mw`` (run C1, ``make macro-power``). Every
drop is therefore taken at more current than the specification assumes, and
the limits stay as they are.

Spare pool
~~~~~~~~~~

The allocator fence holds a pool of spare cells, so that the ECO revision can
be a metal-only change (section ECO implementation). The fence is sized for
the allocator's cells and the pool's at the same density. Every family is drawn
in four bins in turn: SLVT and LVT, each at a small and a larger drive. About
eight spares share one ``TIEHI`` and one ``TIELO`` (RVT, which the placement's
tie repair leaves alone). A spare gate has every input on its tie and its
output open. A spare flop is a scan flop of the allocator's type with D tied
low and its clock on ``clk``, so that it is a sink of the tree and a link of a
chain. Gates and ties become ``dont_touch`` once the power grid's global
connection has reached them, because odb refuses to connect a ``dont_touch``
cell. The flops stay free, because the tree builder stops at a ``dont_touch``
sink.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Part
     - Contents
     - Place
   * - input clusters (8)
     - 7 NAND2, 5 OAI21, 6 INV, 4 NAND4, 4 NOR2, 2 AOI21, 2 AOI22, 2 NOR3
       and 2 flops
     - the centroid of the input's state registers (``hit0``, ``hit1``,
       ``unicast``, ``free``, ``residual``), once global placement has
       found them
   * - pick clusters (2)
     - 12 OAI21, 4 NAND4, 4 NAND2, 4 INV, 2 NOR2, 2 AOI21
     - the centroid of the engine's arbiter, which keeps its hierarchy
   * - fence grid
     - 4 each of INV, NAND2, NOR2, NAND3, OAI21, BUF and HB, 2 each of NOR4,
       OAI22 and AOI21
     - clusters spread along the fence, held ``FIRM`` from the floorplan
   * - spine (2)
     - 4 INV, 4 NAND2, 4 NOR2, 2 AOI21, 2 OAI21, 4 BUF, 2 HB
     - a column beside each end of the fence
   * - revision ties
     - a ``TIEHI`` and a ``TIELO`` for each bit of ``REVISION``
       (``rtl/revision_ties.sv``)
     - beside the read data registers

The families and counts were sized at about twice a trial mapping of the
change as first written, 147 gates and 8 flops. The current change maps onto
122 gates and the same 8 flops (``scripts/eco_trial_map.sh``), so the pool
holds it about three times over. The loop clusters sit beside the cells
that the flag and the favored candidacies connect to, because those lie
inside the one-cycle loop (``flow/eider_xbar/floorplan.tcl``,
``flow/eider_xbar/spares.tcl``).

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge at the centre line, drops on M7 over the
crossbar to a root at the spine centre, and runs both ways along the spine to
each partition's clock pin and to the top's leaves. The top's tree is balanced
to each partition's insertion delay from its timing view. The ``aclk`` tree is
balanced to ``clk`` at the register file (R15).

Inside a partition the tree is built of ``BUFx12f`` buffers and estimated on
M5. The memories are kept off the register tree and get a small tree of their
own from the clock pin, which clocks them 40 ps ahead of the registers' mean
arrival at SS. Every memory input needs 50 ps of hold and a read takes 218 ps,
so the early clock saves hold cells on the write data and costs only write
setup. Both trees hang on one entry buffer next to the clock pin. Without it
the top's wire to the pin lay outside the common clock path of a path from a
register to a memory, and flat timing read its derate as 7 ps less hold than
the partition alone.

Hold is repaired at both corners with 10 ps to spare, with the ``HB`` delay
cells allowed for it, and every port that would meet logic gets a buffer. At
the top's global route, functional endpoints are repaired to 30 ps and scan
links to 10 ps, because extraction reads a path that crosses a partition's
edge or runs along the spine up to 40 ps worse than the global route's
estimate, and a scan link at most 17 ps worse (run C5). After the detailed
route of the top and of the crossbar, endpoints under 10 ps at FF on the
extracted wires get slower Vt on their data-path cells, and those still
under 5 ps a delay cell next to the pin, with only the changed nets routed
again (``flow/fix.tcl``, ``flow/hold_cells.tcl``).


Scan
----

Each partition has 4 scan chains, and the top adds 4, 3 on ``clk`` and 1 on
``aclk``, so the top ports carry 24 chains. Chains never mix the two clocks.
Yosys maps flops to ``DFFHQNx*`` (``DFFHQx4`` is on the don't-use list), and
scan insertion swaps them for ``SDFH*`` cells, whose inverted output the
stitching allows for. Chains are stitched by location, with a lockup latch
(``DLLx1``) wherever a chain crosses between clock leaves of different skew.
Partitions declare their scan ports in RTL. The chain order at the top ports is
given in *eider-xbar integration notes*, section Scan.

The chains of one clock are cut from one path through all its flops, so their
lengths differ by at most one flop. A reset synchronizer's first stage is
stitched just ahead of its second stage, so that in functional mode it feeds
nothing but that stage, and it never ends a chain. The 16 spare flops of the
allocator's pool are clocked by ``clk`` and stitched into the chains by
location like every other flop, with D tied low. At the top
every clock has one leaf when the chains are stitched, and the top's own chains
need no lockup latch.


Checks beside sign-off
----------------------

The project's own checks cover what the sign-off command does not judge. Each
is a make target, and each has a bad input under ``tests/cases`` whose target
succeeds only when the check rejects it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Fails when
     - Bad case
   * - ``reset-known``
     - an Icarus run of the top RTL, from both resets with every input
       known, shows X or Z on ``rx_credit``, ``tx_valid``, ``tx_sop`` or an
       AXI4-Lite ready or valid output in any cycle from the eighth cycle
       of the reset to cycle 700, or on a data output while its qualifier
       is 1
       (``tx_data`` and ``tx_par`` with ``tx_valid``, ``s_axi_bresp`` with
       ``s_axi_bvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` with
       ``s_axi_rvalid``). The run also sends 24 cells and one read and one
       write, which must complete. ``scan_out`` is not judged, because it
       carries meaning in shift mode only and comes from a scan flop
       without reset. ``reset-known-netlist`` runs the same bench on the
       three levels' netlists.
     - ``reset-known-case``: a credit flop without reset
   * - ``latency``
     - a lone cell to any output and plane, or either cell of a pair that
       both engines grant in one slot, has beat 0 in its buffer at another
       cycle than Pipeline and latency gives, counted from the grant
       register or from the engine's decision
     - ``latency-case``: one more register ahead of the buffer
   * - ``axi-split``
     - an Icarus run of the AXI4-Lite slave alone, behind its reset
       synchronizer, differs in any ``aclk`` cycle from a model of the
       rules in *eider-xbar ports and registers*, section AXI4-Lite, or a
       directed check fails. The bench takes AW and W in one cycle and
       either one up to five cycles ahead, holds responses back with
       ``s_axi_bready`` and ``s_axi_rready`` at 0, presents the next AW
       or W while a write is open, and drops ``aresetn`` with one channel
       held and with both responses pending. The run fails when it
       completes fewer than its 13 scenarios.
     - ``axi-split-case``: the live ``s_axi_awaddr`` decoded in place of
       the held address
   * - ``utilization``
     - SLVT cells exceed 32% of the logic cells of a level or of the block,
       each ingress copy counted. The table also gives SLVT by area and the
       utilization against the level's start.
     - ``utilization-case``: 4 SLVT cells in 10
   * - ``flat-timing``
     - sta, on the final netlists with the four ingress copies and the
       crossbar in place and one SPEF stitched across the partition pins,
       finds negative setup slack at SS or hold slack at SS or FF in mode
       ``func`` or ``shift``, or a view is missing, a partition is not
       linked, a driver with a load lacks parasitics or a report line is
       missing
     - ``flat-timing-case``: a stale crossbar netlist, a missing SPEF and an
       unreadable netlist
   * - ``partition-sources``
     - a partition copy has no M6-M7 via of the top over it, or two copies of
       one partition see different via positions. It writes the via centres
       as each partition's supply feed points (``signoff/*.sources.toml``),
       so that the partition's drop is judged where the top's M7 straps feed
       it rather than at all its pins (R14).
     - ``partition-sources-case``: the top's floorplan, before its straps

Scan shift through every chain is checked by ``scan-flush-LEVEL``, at the top
through the partitions' chains as well, with the bad cases
``scan-flush-case`` and ``scan-flush-top-case``. The floorplan targets are
checked by ``check-floorplan-LEVEL``. The RTL checks and the bad
cases run in CI. ``own-checks`` runs them all on the finished design.

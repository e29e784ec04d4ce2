eider-xbar ports and registers
==============================

eider-xbar switches 64-byte cells among eight ports. Each port has a receive
link (rx) that brings cells in and a transmit link (tx) that sends them out,
both with credit flow control. A central allocator grants cells once per
eight-cycle slot on two crossbar planes. Each cell that leaves carries a stamp
with its source port, plane and grant slot, which makes the grants visible at
the ports. Configuration and event counters sit behind a 32-bit AXI4-Lite
slave.


Conventions
-----------

``clk`` has a period of 1.111 ns and ``aclk`` of 2.222 ns, and every rising
edge of ``aclk`` is also a rising edge of ``clk``.

Cycle t is the ``clk`` cycle that begins at rising edge t of ``clk``. A
register holds a value in cycle t when it was loaded at edge t. A value is on
an input pin in cycle t when it is sampled at edge t+1, and on an output pin in
cycle t when it comes from a register loaded at edge t. Cycles are counted from
the end of the last core reset, as given under Resets. An ``aclk`` cycle is the
pair of ``clk`` cycles that begins at a rising edge of ``aclk``.

Ports and outputs are numbered 0 to 7, and planes 0 and 1. Packed vectors hold
port p in bits [64p+63:64p] of data, bits [4p+3:4p] of parity and bit p of
single-bit signals. ``CELL_ENTRIES`` is the parameter of that name in
``eider_pkg``, the cell entries per ingress port (64 planned, 48 to 64
allowed).


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 450 MHz, divided from ``clk`` outside the block
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, also the reset of every link partner
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``rx_data``
     - in
     - 512
     - ``clk``
     - cell beats from the senders
   * - ``rx_par``
     - in
     - 32
     - ``clk``
     - even parity per 16-bit lane
   * - ``rx_valid``
     - in
     - 8
     - ``clk``
     - beat valid
   * - ``rx_sop``
     - in
     - 8
     - ``clk``
     - beat 0 of a cell
   * - ``rx_credit``
     - out
     - 8
     - ``clk``
     - credit pulses to the senders
   * - ``tx_data``
     - out
     - 512
     - ``clk``
     - cell beats to the receivers, undefined while ``tx_valid`` is 0
   * - ``tx_par``
     - out
     - 32
     - ``clk``
     - even parity per 16-bit lane, undefined while ``tx_valid`` is 0
   * - ``tx_valid``
     - out
     - 8
     - ``clk``
     - beat valid
   * - ``tx_sop``
     - out
     - 8
     - ``clk``
     - beat 0 of a cell
   * - ``tx_credit``
     - in
     - 8
     - ``clk``
     - credit pulses from the receivers
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - write byte enables
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - read data handshake
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     -
     - scan chains, shift mode only
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in shift mode, where it bypasses the reset synchronizers and enables
       the clock gates

In functional operation ``test_mode`` and ``scan_en`` must be 0. Before scan
insertion ``scan_out`` is tied to 0 in RTL.


South-edge pin order
--------------------

The 1,136 port pins lie on the south edge in eight groups of 142, group 0 at
the west end. Group n carries the ingress of port n and the egress of port 7-n,
in the following order from west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Position in group n
     - Pin
   * - 2j, for j = 0 to 63
     - ``rx_data[64n+j]``
   * - 2j+1, for j = 0 to 63
     - ``tx_data[64(7-n)+j]``
   * - 128+2l, for l = 0 to 3
     - ``rx_par[4n+l]``
   * - 129+2l, for l = 0 to 3
     - ``tx_par[4(7-n)+l]``
   * - 136, 137
     - ``rx_valid[n]``, ``tx_valid[7-n]``
   * - 138, 139
     - ``rx_sop[n]``, ``tx_sop[7-n]``
   * - 140, 141
     - ``rx_credit[n]``, ``tx_credit[7-n]``

A cell from port 0 to port 0 therefore enters at the west end and leaves at the
east end.


Cells
-----

A cell is 64 bytes, sent as eight 64-bit beats on consecutive cycles with the
valid bit at 1. The start-of-cell bit is 1 with beat 0 only. Beat 0 is the
header. A new cell may follow beat 7 of the previous one in the next cycle,
which is the line rate of one cell per slot (57.6 Gb/s). Data, parity and
``rx_sop`` pins carry no meaning while the valid bit is 0.

Parity
~~~~~~

``rx_par[4p+l]`` is even parity over ``rx_data[64p+16l+15:64p+16l]``, so the
16 data bits and the parity bit hold an even number of ones. ``tx_par`` follows
the same rule and is regenerated at egress for every lane.

Route field
~~~~~~~~~~~

Bits [15:0] of beat 0 at ingress are the route field.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Unicast
     - Multicast
   * - 15
     - 0
     - 1
   * - 14:8
     - ignored
     - ignored
   * - 7:3
     - ignored
     - destination bitmap, bits 7:3
   * - 2:0
     - output port
     - destination bitmap, bits 2:0

Bit k of the bitmap names output k. Any output may be named, including the
port the cell arrives on.

Egress stamp
~~~~~~~~~~~~

At egress, bits [15:0] of beat 0 are replaced by the stamp.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 15
     - multicast flag, copied from the route field
   * - 14:12
     - source (input) port
   * - 11
     - plane
   * - 10:0
     - slot number s mod 2048 of the grant

Bits [63:16] of beat 0 and beats 1 to 7 leave unchanged. Each copy of a
multicast cell carries the plane and slot of the grant that sent it. The slot
number wraps every 2,048 slots (about 18.2 us).

Framing and drops
~~~~~~~~~~~~~~~~~

The ingress counts valid beats. Beat 0 is the first valid beat after the core
reset or after a beat 7. A beat 0 without ``rx_sop``, or ``rx_sop`` with any of
beats 1 to 7, is a framing error. A faulty cell is dropped at ingress. It does
not enter a queue, its entry is freed and its credit is owed again, and one
counter is raised.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault
     - Counter
   * - parity error in any lane of any beat
     - ``PARITY_DROPS_p``
   * - framing error
     - ``PARITY_DROPS_p``
   * - multicast cell with bitmap 0
     - ``BITMAP_DROPS_p``

A cell with both a parity or framing error and an empty bitmap counts as a
parity drop only.


Credits
-------

Receive side
~~~~~~~~~~~~

A sender may start a cell only while it holds a credit, and each cell spends
one. Credits that a sender sees in cycle c can be spent from cycle c+1. Each
ingress port owes its sender ``CELL_ENTRIES`` credits after a core reset and
returns them as one-cycle pulses on ``rx_credit[p]``, at most one per cycle,
from cycle 16. Each entry freed later (a cell read out for the last time, or
dropped) adds one owed credit. From cycle 16 the port sends a pulse in every
cycle in which it owes a credit. An entry is owed from G+10 after its last
read in G+9 (section Cell transfer and egress), or from t7+3 when its cell is
dropped, with beat 7 on the pins in t7. When the switch has
drained, each sender holds ``CELL_ENTRIES`` credits again.

Transmit side
~~~~~~~~~~~~~

Each egress port holds no credits after a core reset. A receiver sends no
credit before cycle 16. A pulse on ``tx_credit[k]`` in cycle c, with c at
least 2, is counted by egress k from cycle c+4, and the earliest cell it pays for has ``tx_sop`` on the pins in
cycle c+8. The egress credit counter has 7 bits. A receiver must keep the
credits it has returned, less the cells whose ``tx_sop`` it has seen, at or
below 127.

If a receiver stops returning credits, cells for its port stay queued. The
VOQs for that output grow until an input's buffer is full, and only then does
that input stop returning credits. Other outputs keep their rate meanwhile,
except that a multicast cell naming the stopped output stays at the head of its
input's multicast queue and holds that input's later multicast cells. No cell
is lost.


Resets
------

Both reset pins are asynchronous and active low. Each level synchronizes
``rst_n`` with two flops on ``clk``, and the top synchronizes ``aresetn`` with
two flops on ``aclk``. Counting in cycles of the reset's clock:

* Release. Cycle 0 is the first cycle whose ending edge samples the pin at 1.
  The logic behind the pin is in reset up to cycle 1 and runs from cycle 2. For
  ``rst_n``, this cycle 0 is the origin of cycle numbers in this document.
* Assertion. When the pin falls in cycle f, the logic behind it is in reset
  from cycle f+2 and holds its reset values from cycle f+3.
* A reset pin must be held low for at least 4 cycles of its clock.

No port accepts a transfer while the logic behind it is in reset. Inputs in
those cycles are ignored. The outputs that signal a transfer are gated by the
raw reset pin of their domain, so they are 0 from the moment the pin falls,
two cycles before the logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset pin
     - Outputs gated by the raw pin
   * - ``rst_n``
     - ``tx_valid``, ``tx_sop``, ``rx_credit``
   * - ``aresetn``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``

With ``test_mode`` at 1 both synchronizers are bypassed, and the logic behind
each pin is in reset exactly while the pin is low. Every release then comes two
cycles earlier, so the first ``rx_credit`` pulses are in cycle 14 and an AXI4-Lite
transfer is accepted from ``aclk`` cycle 0.

Link partners
~~~~~~~~~~~~~

``rst_n`` is also the reset of the sender and the receiver on each port
(R1). While ``rst_n`` is low, a sender holds no credits and abandons any cell
it has not finished, and a receiver discards any partial cell and returns no
credits. After the reset the sender receives ``CELL_ENTRIES`` credits from the
ingress, and the receiver returns the credits of its buffer from cycle 16 on.

A credit pulse has no handshake and is never repeated, so a pulse that reaches
a counter still held in reset is lost for good. Each side of a link leaves
reset through its own synchronizer, and the two may release a few cycles
apart. No side therefore sends a credit before cycle 16, and every credit
receiver must be out of reset by cycle 15: the block's own counters count from
cycle 2, and a partner's synchronizer may release it up to 13 cycles later
than the block's.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Core reset alone (``rst_n``)
     - AXI reset alone (``aresetn``)
   * - cells in the switch
     - lost, with all queues, buffers and order FIFOs emptied
     - kept, traffic continues
   * - allocator
     - counts, FIFOs, slot states, occupancy and pointers cleared, slot
       numbering restarts
     - kept
   * - credits
     - as under Credits
     - kept
   * - event counters
     - cleared
     - kept
   * - ``CONTROL``, ``PORT_ENABLE``
     - kept
     - returned to 0 and 0xFF
   * - AXI4-Lite slave
     - runs
     - idle, a pending response is lost

A write accepted before ``aresetn`` falls has taken effect. Because
``PORT_ENABLE`` returns to 0xFF, an AXI reset re-enables any disabled port.

After a core reset the first ``rx_credit`` pulses are in cycle 16, so a
sender can start its first cell in cycle 17, and a ``tx_credit`` pulse in
cycle 16 is counted from cycle 20. After an AXI reset, a transfer presented in ``aclk``
cycle 2 is accepted in that cycle under the rules of AXI4-Lite below.


Request posting
---------------

Each ingress port posts one request to the allocator for each cell it queues.
A unicast cell goes to VOQ k of its output k, a multicast cell to the multicast
queue, both in arrival order. The port keeps, for each VOQ k, Q[k] (cells
queued and not yet posted) and O[k] (requests posted and not yet granted, 0 to
4), and Qm and Om for the multicast queue, where a request stays outstanding
until the grant that carries ``gnt_last``.

In each cycle p, candidate j (0 to 7 for the VOQs, 8 for the multicast queue)
is eligible when its Q is above 0, its O is below 4 and the port's bit in
``PORT_ENABLE`` is 1. The first eligible candidate at or after the pointer rr,
counting cyclically over 0 to 8, is posted. Its Q falls by one, its O rises by
one, and rr becomes j+1 mod 9. At most one request is posted per cycle and
port. When no candidate is eligible, nothing is posted and rr is kept. rr is 0
after a core reset. A request carries its multicast bit and either the output
(unicast) or the cell's bitmap (multicast).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - beat 7 of a cell on the rx pins
     - t7
   * - cell counted in Q, or dropped
     - t7+3
   * - request posted
     - p, at least t7+3
   * - request in the ingress output register
     - p+1
   * - request in the top spine register
     - p+2
   * - request in the allocator input register
     - p+3
   * - count or multicast FIFO updated and visible
     - p+4
   * - grant in the allocator grant register
     - G
   * - grant in the top spine register
     - G+1
   * - grant in the ingress grant register
     - G+2
   * - grant seen by the scheduler
     - G+3

In cycle G+3 a unicast grant for output k lowers O[k], and a multicast grant
with ``gnt_last`` at 1 lowers Om. A multicast grant with ``gnt_last`` at 0
changes neither. If the register file holds a new ``PORT_ENABLE`` from cycle x,
posting uses it from cycle x+2.


Allocation
----------

Slots
~~~~~

Slot s is walked in the order F(s), F(s)+1, ..., F(s)+7 (mod 8), where the
first output F(s) = s mod 8 advances by one each slot. Walk position j of slot
s is output (F(s)+j) mod 8. Engine 0 visits position j in cycle W(s)+j for
j = 0 to 7, and engine 1 visits it in cycle W(s)+j+1. W(s) = 4 + 8s, so slot 0
is the first walk after the core reset and starts at output 0. Cycle W(s)+8 is
shared, where engine 1 finishes slot s at its last output F(s)+7 and engine 0
starts slot s+1 at its first output F(s)+1. The grants of slot s are in the
grant register in cycle G(s) = W(s)+9 = 13 + 8s. The slot number in the stamp is s mod 2048.

State and the cycle in which it is read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit in cycle v uses each piece of state as held in the cycle given in the
last column (R8). All state is cleared by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 19 16 14 35 16

   * - State
     - Kept per
     - Range
     - Changed at the end of
     - Read as held in
   * - count[i][k], unicast requests
     - input, output
     - 0 to 4
     - cycle a, when a request is in the allocator input register (+1), and
       a unicast win (-1)
     - v-1
   * - multicast FIFO, 4 entries, head with residual bitmap
     - input
     -
     - cycle a (push), a multicast win (clears residual bit k), W(s)+8 (pop)
     - v
   * - slot state, two copies
     - input, slot parity
     - FREE, UNI, MC
     - a win
     - v
   * - occ[p][k], cells granted and not yet read out
     - plane, output
     - 0 to 16
     - a grant (+1), and cycle r, when a read-out report is in the allocator
       input register (-1)
     - v-1
   * - ptr[e][k], round-robin pointer
     - engine, output
     - 0 to 7, reset 0
     - a win by engine e at output k
     - v-1

The residual bitmap starts as the cell's bitmap and loses bit k at each win at
output k. The original bitmap is kept as well. A push into an empty FIFO makes
the new head visible in cycle a+1. With the posting latency above, a unicast
request posted in cycle p can be granted from cycle p+5, and a multicast
request that becomes the head of an empty FIFO from cycle p+4.

Visit rule
~~~~~~~~~~

Engine e visiting output k in cycle v of slot s works on slot state copy s
mod 2 and applies the following steps.

1. Plane. Engine 0 chooses plane P = 0 if occ[0][k] <= occ[1][k], else P = 1.
   Engine 1 of the same slot uses plane 1-P at output k. An engine grants
   nothing at output k when occ of its plane and output is 16.

2. Candidates. Input i is a candidate as follows.

   .. list-table::
      :header-rows: 1
      :widths: 70 30

      * - Input i
        - Candidacy
      * - FREE, head valid, residual bit k at 1
        - multicast
      * - FREE otherwise, count[i][k] above 0
        - unicast
      * - MC, still at the head it locked, residual bit k at 1
        - multicast
      * - MC otherwise, or UNI
        - none

   A free input that has both offers its multicast head. Candidacy does not
   depend on occupancy.

3. Engine 1 masking. Engine 1 removes the input that engine 0 granted at
   output k in cycle v-1 (R5).

4. Withholding. In cycles W(s)+1 to W(s)+7, when both engines work on slot s,
   an input that is also a candidate of engine 0 (at the next output of the
   walk, in the same cycle) is removed from engine 1's candidates if either of its two
   candidacies is unicast. An MC
   input is therefore not withheld. Withholding applies even when engine 0
   cannot grant because its buffer is full. Nothing is withheld in cycle
   W(s)+8.

5. Pick. The winner is the first remaining candidate at or after ptr[e][k],
   counting cyclically, and ptr[e][k] becomes the winner plus one, mod 8. With
   no candidate the pointer is kept.

6. Update at the end of cycle v. A unicast win sets the input's slot state to
   UNI and lowers count[i][k]. A multicast win sets it to MC, locked to the
   current head, and clears residual bit k. Either raises occ of the engine's
   plane at output k.

The copy for slot s+1 is the one that slot s-1 used up to cycle W(s), and it is
cleared to FREE for every input before cycle W(s+1).

At the end of cycle W(s)+8, a head whose residual is 0 after that cycle's wins
is popped, and the next entry, if any, is the head from cycle W(s)+9. The
successor of a head emptied in slot s can therefore win from cycle W(s)+9, in
slot s+1.

Because the first output advances every slot, each output leads the walk once
in every 8 slots. An input kept unicast-taken by a backlog at the first output
of the walk is therefore free at every other output at the start of some slot
within 8, and a multicast head whose outputs no other input requests wins one
of them within 8 slots of becoming the head (R18). No other wait is bounded.
It follows from the visit rule and the receivers' credits.

ECO revision
~~~~~~~~~~~~

In the ECO revision (``REVISION`` 0x00010001), the head of input i is partial
in cycle v when it is valid and its residual, as held in cycle v, is neither 0
nor the original bitmap. Two changes then apply:

* At step 4, in cycles W(s)+1 to W(s)+7, an input whose partial head is a
  multicast candidate of engine 1 at an output where engine 1 can grant (occ
  of its plane below 16) is not withheld. Its unicast candidacy at engine 0 in
  that cycle, if it has one, is dropped instead.
* At step 5, if any remaining candidate has a multicast candidacy with a partial
  head, only those candidates compete, under the same pointer rule.

A multicast cell that has won some but not all of its outputs thus outranks
unicast requests, and multicast heads that have won nothing, at its remaining
outputs in both engines. Its input keeps every other unicast candidacy, and
each input still takes at most one cell per slot.

The rule is the retry priority of the queue allocation protocol in
*Implementation of a B-Link Interface Logic for a SCI Interconnect*, Section
III.2, item 2, where a packet sent again after a retry request is marked so
that the receiver takes it ahead of other packets.

Grant issue
~~~~~~~~~~~

In cycle G(s) the grant register holds the grants of slot s.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Kept per
     - Field
     - Meaning
   * - input i
     - ``gnt_valid``
     - slot s granted input i
   * -
     - ``gnt_mcast``
     - the grant is for the multicast head
   * -
     - ``gnt_last``
     - slot s is the last slot to take that head
   * -
     - ``gnt_output[2:0]``
     - the output of a unicast grant, 0 for multicast
   * - plane p, output k
     - ``sel_valid``
     - output k of plane p takes a cell in slot s
   * -
     - ``sel_input[2:0]``
     - the input it takes
   * - slot
     - ``sel_slot[10:0]``, ``sel_strobe``
     - s mod 2048, and a strobe that is 1 in every G(s)

A multicast grant of slot s for head H carries ``gnt_last`` at 1 when H was
popped at the end of cycle W(s), or at the end of cycle W(s)+8 and slot s+1 did
not take H in cycle W(s)+8. When both slots take H in cycle W(s)+8, slot s+1
carries it.


Cell transfer and egress
------------------------

On a grant in the ingress grant register in cycle G+2, the port reads the head
of VOQ k (unicast, output k) or the head of its multicast queue. A unicast cell
leaves its VOQ, and a multicast cell leaves its queue on the grant with
``gnt_last`` at 1. After the last read of an entry it is freed and one credit
is owed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cycle
     - Event
   * - G+2
     - grant in the ingress grant register, selection in the crossbar
       selection register
   * - G+3, G+5, G+7, G+9
     - SRAM read address of rows 0 to 3
   * - G+5+b
     - beat b in the ingress cell output register
   * - G+6+b
     - beat b in the crossbar input register
   * - G+7+b
     - beat b in the plane output register, written into the buffer of that
       plane and output at the end of the cycle
   * - end of G+7
     - one order FIFO entry pushed per plane and output with ``sel_valid``
   * - G+8
     - the entries visible to egress

Egress k starts a cell in cycle e when its order FIFO is not empty, its credit
count is above 0 and it started no cell in cycles e-7 to e-1. At the end of
cycle e the credit count falls by one and the order FIFO entry is popped. The
start is the event counted by ``CELLS_OUT_k``. The cell is read from the buffer
of the plane named by the entry, beat b at the end of cycle e+b. Egress does
not read a beat before it has been written, because the earliest start is G+8
(R17).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cycle
     - Event
   * - e+2+b
     - beat b in the crossbar egress output register
   * - e+3+b
     - beat b in the ingress north input register
   * - e+4+b
     - beat b on the tx pins, ``tx_valid`` at 1 in e+4 to e+11, ``tx_sop`` at
       1 in e+4
   * - e+2
     - read-out report leaves the crossbar
   * - e+3
     - read-out report in the allocator input register, occ lowered at the end
       of the cycle
   * - e+4
     - lowered occ visible, used by visits from e+5

A ``tx_credit`` pulse on the pins in cycle c is in the ingress south register
in c+1, in the ingress north output register in c+2 and in the crossbar input
register in c+3, where it raises the credit count at the end of the cycle.

The derived pin-to-pin figures are these. A unicast cell whose beat 7 is on the
rx pins in cycle t7 can first win at a visit in cycle t7+8, and a multicast
cell in cycle t7+7. An uncontended cell that holds a credit has ``tx_sop`` on
the pins in G+12.


AXI4-Lite
---------

The slave runs on ``aclk``. A write and a read may proceed at once,
independently. A transfer is accepted at the ``aclk`` edge that ends the cycle
of its handshake, and x below is the ``clk`` cycle that begins at that edge.

* Write. ``s_axi_awready`` and ``s_axi_wready`` are 1 in each ``aclk``
  cycle out of reset in which no write response is pending (``s_axi_bvalid``
  at 0), so neither depends on a valid input in the same cycle. AW and W can
  be taken in one cycle or in different cycles. A channel taken ahead of the
  other is held, with its ready at 0, and the write is accepted at the edge
  that takes the later of the two. ``s_axi_bvalid`` rises in the next
  ``aclk`` cycle and stays at 1 up to and including the cycle in which
  ``s_axi_bready`` is 1.
* Read. ``s_axi_arready`` is 1 in each ``aclk`` cycle out of reset in which no
  read data is pending (``s_axi_rvalid`` at 0). ``s_axi_rvalid`` rises in the
  next ``aclk`` cycle and stays at 1 up to and including the cycle in which
  ``s_axi_rready`` is 1.
* A register written holds its new value from ``clk`` cycle x. A read returns
  the register or counter as held in ``clk`` cycle x-1.
* ``s_axi_wstrb`` byte enables apply to the RW registers. Address bits [1:0]
  are ignored.
* Mapped addresses respond OKAY (0b00). Writes to RO registers are ignored and
  respond OKAY. Unmapped addresses respond SLVERR (0b10), and their reads
  return 0.

.. list-table::
   :header-rows: 1
   :widths: 20 16 7 22 35

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x45584231
     - block identifier
   * - 0x004
     - ``REVISION``
     - RO
     - 0x00010000 base, 0x00010001 ECO
     - revision
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COUNTER_CLEAR``, write 1 to clear all event counters, reads
       0. Other bits reserved, read 0.
   * - 0x00C
     - ``PORT_ENABLE``
     - RW
     - 0xFF
     - bit p at 1 lets ingress port p post requests. Bits 31:8 reserved, read
       0.
   * - 0x100 + 0x10p
     - ``CELLS_IN_p``
     - RO
     - 0
     - cells enqueued at ingress port p
   * - 0x104 + 0x10p
     - ``CELLS_OUT_p``
     - RO
     - 0
     - cells started at egress port p
   * - 0x108 + 0x10p
     - ``PARITY_DROPS_p``
     - RO
     - 0
     - cells dropped at ingress port p for parity or framing
   * - 0x10C + 0x10p
     - ``BITMAP_DROPS_p``
     - RO
     - 0
     - multicast cells dropped at ingress port p for an empty bitmap

All other offsets are unmapped. A disabled port keeps receiving and queueing
cells, and requests it posted before are still granted.

Event counters
~~~~~~~~~~~~~~

The counters are 32 bits wide, wrap, run on ``clk`` and are reset by the core
reset only. An event in cycle z is applied to its counter at the end of one of
cycles z to z+4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Event cycle
   * - ``CELLS_IN_p``, ``PARITY_DROPS_p``, ``BITMAP_DROPS_p``
     - t7+3, where beat 7 of the cell is on the rx pins of port p in t7
   * - ``CELLS_OUT_p``
     - e, the egress start, four cycles before ``tx_sop`` on the pins of
       port p

A write of 1 to ``COUNTER_CLEAR`` accepted at the edge that begins ``clk``
cycle x clears all counters at the end of cycles x and x+1.


Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - AXI4-Lite write and read of one register accepted in one ``aclk``
       cycle
     - The read returns the old value.
   * - Counter increment applied at the end of ``clk`` cycle x-1, read
       accepted at the edge that begins x
     - The read returns the value before the increment. In event terms, a read
       includes events up to cycle x-6, excludes events from cycle x-1, and
       the order is free for cycles x-5 to x-2.
   * - Counter increment and clear applied at the end of the same ``clk``
       cycle
     - The increment is kept and the counter holds 1. An increment at the end
       of cycle x is then removed by the clear at the end of x+1, and one at
       the end of x+1 stays. In event terms, events up to cycle x-4 are
       cleared, events from x+1 are counted, and the order is free for cycles
       x-3 to x.
   * - Two engines at one input in one cycle of one slot (cycles W(s)+1 to
       W(s)+7)
     - Both may grant the input only when both candidacies are multicast, and
       then they grant the same head. Otherwise withholding removes the input
       from engine 1.
   * - Two engines at one input in cycle W(s)+8
     - They work on different slots and copies, and both may grant. If both
       take the same head, slot s+1 carries ``gnt_last``.
   * - Unicast and multicast of one input at one output
     - A free input with both offers its multicast head at that visit. Across
       slots the order of its unicast and multicast cells at the output is
       free, set by the grants.
   * - Grant and read-out report on one occupancy counter in one cycle
     - Both apply, for a net change of 0.
   * - Request arrival and unicast win on one count in one cycle
     - Both apply, for a net change of 0.
   * - Push and pop of one multicast FIFO at the end of W(s)+8
     - Both apply. A request pushed into a FIFO whose only entry is popped
       becomes the head in cycle W(s)+9.
   * - Egress start and an arriving credit in one cycle e (the credit in the
       crossbar input register)
     - The start spends a credit held before, the count is lowered and raised,
       and the arriving credit can pay for a start from e+1.
   * - Freed entry and post-reset credit return at one ingress port
     - Both add to the owed credits, which are returned one pulse per cycle.
       None is lost.
   * - Two planes push one output's order FIFO at the end of the same cycle
     - Plane 0's entry goes first, so its cell leaves first.

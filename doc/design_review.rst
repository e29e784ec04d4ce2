eider-xbar design review
========================

The plan was reviewed before design work, with the requirements as the only
other input. The review worked concrete cases through the plan and recomputed
its budgets, and it reports only faults shown with a failing case. Each finding
below is fixed in the plan or carries the reason for no change. Later changes
to the architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - A core reset alone in mid-traffic. The sender keeps its unspent
       credits and then receives 64 more, so it holds 82 for 64 entries and a
       cell is overwritten or lost. An egress counter reset to 0 gets no
       credits back from a receiver that had already returned them, so that
       output stops. AXI and link outputs stay asserted for two cycles after
       the reset pin falls.
     - ``rst_n`` resets both link partners. A sender holds no credits while
       it is low, and afterwards each ingress port returns ``CELL_ENTRIES``
       credits and each receiver returns its own. Transfer-signalling outputs
       are gated by the raw reset pin of their domain.
     - bench runs of a core reset alone and an AXI reset alone in
       mid-traffic, each with an access in the first cycle after, with link
       partners that follow the rule
   * - R2
     - serious
     - One receiver stops returning credits. With an 8-entry request FIFO per
       input, every entry soon names that output, and the other seven outputs
       go idle within about 1 us.
     - Unicast requests are kept by output, as a count of at most 4 per VOQ.
       The specification states what happens when the shared buffer fills.
     - bench run with one receiver withholding credits in mid-traffic, where
       the other ports keep line rate until the ingress buffers fill and no
       cell is lost
   * - R3
     - serious
     - Input 2 takes multicast head M1 {0,1}. It completes at cycle 1, the
       head advances to M2 {2,3}, and input 2 wins outputs 2 and 3 in the same
       slot, so one input gets two cells in a slot and M2 is lost. A
       unicast-taken input could also still win a multicast bit.
     - A slot state per input (free, unicast-taken, multicast-locked to its
       FIFO entry). A completed head pops only after engine 1 visits output 7.
     - directed multicast run with back-to-back heads and mixed unicast and
       multicast on one input, checking payload as well as stamp
   * - R4
     - serious
     - One taken mask passed from engine 0 to engine 1 misses engine 1's own
       grants, and in cycle 8 (engine 1 on slot s, engine 0 on slot s+1) one
       mask cannot serve both slots, so one input gets two unicast grants in a
       slot.
     - Both engines read and write one slot state, kept in two copies by slot
       parity. Withholding applies only in cycles 1 to 7.
     - directed allocator cases at the slot boundary, grant comparison over
       the sustained workload
   * - R5
     - serious
     - Engine 1's precomputed request vector for output k is registered
       before engine 0 clears residual bit k, so a lone multicast requester is
       granted output k on both planes and the cell leaves twice.
     - Engine 1's request vector for output k is masked by engine 0's grant
       at output k.
     - directed case with a single multicast requester at one output
   * - R6
     - serious
     - With the ECO, a flagged multicast-locked head is withheld from engine 1
       because engine 0 may pick it at k+1, and engine 1 grants a unicast at
       the flagged head's remaining output, which the ECO forbids.
     - An input is withheld from engine 1 only when either candidacy is a
       unicast, so a multicast-locked input is not withheld. Changed in the
       base design so that the ECO stays a flag.
     - ECO bench run including this case
   * - R7
     - serious
     - A multicast cell with an empty bitmap requests nothing and is not
       popped, so the input's multicast queue, then its buffer and credits,
       stop.
     - The cell is dropped at ingress, its credit returned and the drop
       counted.
     - error run with a zero-bitmap cell
   * - R8
     - serious
     - Registering requests for output k+1 during cycle k moves the cycle in
       which a new request, an occupancy change or a pointer is read, and a
       correct design then differs from a model written from the plan's
       words.
     - The specification states the cycle in which each piece of state is
       read, and the model follows it.
     - grant comparison over the sustained workload, directed request
       arriving at the boundary cycle
   * - R9
     - serious
     - Counted from an engine's decision, a lone cell to output 0 is granted
       in walk cycle 0, issued at cycle 9 and written at cycle 17, against the
       bound of 10.
     - No change to the structure. The walk is allocation and takes 9 cycles,
       and a bound that included it would leave one cycle for the read and the
       spine. The grant is the slot grant issued from the grant register, and
       the aligned transfer keeps each input to one cell per slot and each
       buffer write port free of overlap. Both figures are reported.
     - latency script on an uncontended cell to each output, both planes
   * - R10
     - serious
     - With ports in order 0 to 7 and each port's pins together, egress for
       the outer ports does not cross the width, which contradicts the
       requirement's statement about the neighbour's order.
     - Pin group n interleaves the ingress of port n with the egress of port
       7-n. Each ingress partition carries the egress of the ports under it,
       and the crossbar's outputs stand in the order of their egress pins.
     - floorplan check of pin sides and order, placed timing of the longest
       crossbar paths
   * - R11
     - medium
     - A ``cells`` ceiling at twice the estimate lets synthesis reach three
       times the estimate before the size check fails, far beyond what the
       floorplan holds.
     - No change to the limits, because the estimates move by about half with
       synthesis settings alone and the ceiling only catches gross errors. The
       estimates (14,000, 20,000 and 19,000 cells for the top, ingress and
       crossbar) stay as the base of the ceilings. The planned sizes derive
       from the synthesis at commit 7340f44 (run P4: 14,693, 18,663 and
       15,582 cells), and area is held by the utilization targets and, from
       RTL freeze, a die-area goal.
     - synthesis cell report (P4), utilization check, placed cells at
       sign-off (run C6: 17,562, 20,240 and 22,717)
   * - R12
     - medium
     - The ECO flag is set by a win at output k and read at k+1, inside the
       one-cycle loop, and no slack was reserved for it.
     - The trial netlist includes a placed trial of the patched allocator.
     - placed timing of the patched allocator
   * - R13
     - medium
     - Top supply pins on M8 while the requirement routes the top to M7.
     - The top grid and supply pins end on M7 and the partitions on M6,
       locked as ``top_supply_layer``.
     - sign-off routing check
   * - R14
     - medium
     - A partition fed at all its M6 pins hides the drop along its straps
       between the top's M7 crossings, which neither level then counts.
     - A partition's IR analysis is fed where the top's M7 straps cross its
       pins.
     - partition IR check with those sources
   * - R15
     - medium
     - ``clk`` and ``aclk`` enter on separate pins with no plan to balance
       their trees, yet every path between them is timed as synchronous.
     - The ``aclk`` tree is balanced to ``clk`` at the register file.
     - top timing of ``clk`` to ``aclk`` paths, skew check
   * - R16
     - minor
     - Engine 1 recomputing the plane from live occupancy could land on
       engine 0's plane.
     - The plane per output is chosen once, at engine 0's visit.
     - directed allocator cases
   * - R17
     - minor
     - Egress could read a buffer before the granted cell's first beat is
       written if the order FIFO is pushed at grant.
     - Egress starts a cell only after its first beat is written.
     - sustained workload at low occupancy
   * - R18
     - serious
     - With the walk always starting at output 0, an input with a standing
       unicast backlog to output 0 wins it at the start of every slot, is
       unicast-taken before output 7 is visited, and its multicast head for
       output 7 never leaves, blocking every later multicast cell of that
       input.
     - The first output of the walk advances by one each slot, in both
       engines, and the pop and issue rules name the last output of the walk
       instead of output 7.
     - directed starvation case (``+test=starvation``), checked against the
       model and against an 8-slot bound
   * - R19
     - serious
     - A receiver whose own synchronizer leaves reset one cycle before the
       block's sends its first credit while the block's counter is still in
       reset, and the pulse is lost for good. Credits sent to a partner still
       in reset are lost the same way.
     - No side sends a credit before cycle 16 after ``rst_n`` rises, and
       every credit receiver is out of reset by cycle 15.
     - ``+test=partners``: link partners released before and after the
       block, checking that every credit is counted
   * - R20
     - major
     - In the ECO revision, an input whose multicast head is partly served
       could win a unicast request ahead of another input at an output outside
       the head's residual, become unicast-taken and miss the head's
       remaining output in the same slot.
     - A partly served head gives priority only where its residual bit is set.
       Its input drops a unicast candidacy only where engine 1 can grant the
       head and would otherwise withhold it, and keeps the rest, since dropping them all stops
       the input's unicast cells while the head waits for a stopped output
       (*eider-xbar ports and registers*, section ECO revision). An input
       taken by a unicast cell earlier in the walk leaves its head for a
       later slot, within the bound of R18.
     - ``+test=priority`` (ECO revision): a partly served head against
       unicast rivals in both engines. ``+test=stopped_receiver`` (both
       revisions): unicast cells of an input whose head waits for a stopped
       output keep their rate
   * - R21
     - serious
     - A multicast head whose last two residual bits are won in the shared
       cycle, one by engine 1 for slot s and one by engine 0 for slot s+1,
       could be released with slot s's grant, so that slot s+1 reads the
       successor entry and sends a wrong cell.
     - The grant carries ``gnt_last``, set only with the grant of the later
       slot that takes the head; the ingress frees the entry only then.
     - ``+test=shared``: 16 heads taken by both slots in the shared cycle,
       checking both payloads
   * - R22
     - serious
     - The all-layer change is 267 gates and 6 hold cells. A fence pool of
       about 300 gates over about 40 type, drive and Vt bins would be 91% used
       before hold repair, and mapping onto fewer types raises the count. A
       patch taken as the whole fan-in of the changed registers would rebuild
       most of the allocator step.
     - The patch is the logic between nets that the base keeps
       (``eco/allocator_cuts.v``: candidacies, grants, pops, the reset and
       register outputs), with keep attributes on the candidacy, grant, pop
       and reset signals. A trial mapping onto the spare families gives the
       need per family, the pool holds about twice it, and a family that runs
       out is mapped around.
     - ``scripts/eco_trial_map.sh`` (need per family against the pools);
       ``make eco-spares-case`` (a pool without the families the change needs
       stops with them named)
   * - R23
     - serious
     - Rebuilding the base changes a signed-off base after its freeze (cells,
       fence, clock sinks, chains), and the change's frozen check against the
       rebuilt base then reads 0 added and 0 moved without showing it.
     - The base is rebuilt only because the trial mapping shows that the
       release 1.2 pool cannot hold the patch. The rebuilt base is signed off
       in full at both grades, and its differences from release 1.2 are
       listed.
     - full sign-off of the rebuilt base at both grades; its record of
       changes against run C6
   * - R24
     - serious
     - At 1.0 GHz the all-layer change keeps 11.7 ps of setup only after 35
       Vt swaps, which a metal-only change cannot make, so the metal-only
       revision is likely negative at 1.0 GHz.
     - Loop spares, SLVT and LVT at two drives, in clusters beside each
       input's state registers and each pick. The all-layer change stays a
       variant of its own with its own goals, on the same base.
     - sign-off of the metal-only revision at both grades; sign-off of the
       all-layer variant on the same base
   * - R25
     - medium
     - Synthesis folds the revision constant, so the bit that changes from 0
       to 1 has no cell in the base, and the fence's spares lie 70 um or more
       from the register file.
     - ``rtl/revision_ties.sv`` holds a TIEHI and a TIELO for every bit,
       kept through synthesis and placed beside the read data registers. The
       change moves one connection per changed bit.
     - ``REVISION`` read in both revisions (ECO bench); equivalence of the
       metal-only netlist with the patched RTL
   * - R26
     - minor
     - The pool's cell count left out the tie cells and the spine spares.
     - The pool is counted with its ties and spine spares, and so are the
       slice's placed cells.
     - placed cells against the planned 113,000

The following were suspected but not shown, and are watched during design.

* The best throughput figure the bench can report at 1.111 ns is 57.606 Gb/s,
  so one idle slot in about 10,000 on the worst port fails the goal of 57.6.
* About 544 input-bus wires cross every crossbar column, which may overflow
  the horizontal routing over the register files.
* The metal-only revision may miss 900 MHz too if the loop's patch cells land
  tens of um from their loads.
* A multicast head granted at output 7 in slot s and output 0 in slot s+1
  might have its buffer entry freed before the second transfer reads it.

Proofs for the surviving mutants crossbar 12 and ingress 98
============================================================

Two mutants of the sign-off draw survive in the partitions and had a reason
but no test. Crossbar 12 (``rtl/xbar_egress.sv:96``) holds the read enable of
``u_output1.u_plane1.u_buffer`` at 1. Ingress 98 (``rtl/ingress_receive.sv:119``)
inverts ``first_beat`` in the clear of ``g_port[0].u_port.u_receive.held_q``,
so the register is cleared on beats 1 to 7 instead of beat 0. Both were
drawn again by ``signoff run --only mutants -j 4`` at this branch's base
(ba960e7), with the same numbers and texts, and both survived (crossbar 112 s,
ingress 162 s).

Proof setup
-----------

``formal/mutate.py`` writes the mutated unit from its description in
formal/mutants/ and renames every module on the path to it, so that the
original RTL and the mutant are read together. An instance inside a
generate loop is mutated only where the description's condition holds
(``p == 0`` for the ingress). The generated copies are in formal/generated/.

Each partition is wrapped in a view (formal/crossbar_view.sv,
formal/ingress_view.sv) that holds ``rst_n`` low for the first four cycles
and then leaves it free. Yosys builds a miter of the two views, so both
copies see the same inputs and every output of the partition is compared in every
cycle. ``test_mode``, ``scan_en`` and ``scan_in`` are free inputs. Both
copies start with every flop at 0. The clock gates use the project's cell
model (tb/scan_cells.v) and are turned into enables by
``formalff -declockgate``, and the run stops if a latch is left. The SRAM
arrays are black boxes (formal/memories.v): their pins become compared
outputs, and the word at the read address becomes one input of both
copies. Equal pins in every cycle give equal contents, so that common word
is exact, while each macro's read register stays in its copy with the enable of
the kit model. The engine is ABC's signal correspondence followed by PDR
(``abc &get; &scorr; &put; pdr`` in SymbiYosys).

Results
-------

``make formal-mutants`` and ``make formal-mutants-case`` at commit e0ac6a5.

===============================  ==========================================  ======  =================================  ======
run                              compared                                    result  tool's line                        time
===============================  ==========================================  ======  =================================  ======
crossbar 12                      data and parity where ``eg_valid`` is 1,    PASS    Proved output 0 in frame 4         36 s
                                 all else every cycle, ``test_mode`` free
crossbar 12, functional          every output every cycle,                   PASS    Proved output 0 in frame 0         34 s
                                 ``test_mode`` and ``scan_en`` at 0
crossbar 12, every cycle         every output every cycle,                   FAIL    failed assertion ... at step 17    45 s
                                 ``test_mode`` free
ingress 98, unit                 every output of ``ingress_receive``,        PASS    Proved output 0 in frame 10        2 s
                                 every input free
ingress 98, partition            every output every cycle,                   open    see below                          1,200 s
                                 ``test_mode`` free                                  (limit)
bad case, crossbar               as crossbar 12                              FAIL    failed assertion ... at step 32    51 s
bad case, ingress partition      as ingress 98                               FAIL    failed assertion ... at step 24    58 s
bad case, ingress unit           as ingress 98, unit                         FAIL    failed assertion ... at step 10    2 s
===============================  ==========================================  ======  =================================  ======

Every failed assertion above is the miter's output comparison
(``assert_auto_miter_cc_273_create_miter_equiv``), which the bad-case target
requires. In the ingress partition case the first fact about ``held_q``
(below) fails as well, at step 14.

Crossbar 12
-----------

The mutant changes an output. With the read enable at 1 the plane 1 read
register of output 1 follows the buffer word at the read pointer in every
cycle, where the original holds the last word read. In functional operation
the egress output register loads only in the cycle after a read of its
active plane, when both copies read, so no output differs (functional run,
PASS). With ``test_mode`` at 1 the egress clock gate is open and the
register loads in every cycle. If egress 1 has no beat in flight and its
last cell came from plane 1, it then takes the plane 1 word, which differs
in the mutant. The counterexample (every-cycle run) raises ``test_mode`` in
cycle 6 and shows ``eg_data[127:64]`` different from step 17 while
``eg_valid[1]`` is 0. The same word reaches ``tx_data[127:64]`` and
``tx_par[7:4]`` two cycles later through the ingress relay, again with
``tx_valid[1]`` at 0.

The specification leaves ``tx_data`` and ``tx_par`` undefined while
``tx_valid`` is 0 (doc/interface.rst, Top ports and Cells), so the proof
compares data and parity only in cycles in which ``eg_valid`` is 1, and
there it passes with ``test_mode`` free. Note that the RTL has no scan
chains yet, so ``test_mode`` at 1 makes the egress register load functional
data. In the netlist's shift mode ``scan_en`` is also 1 and that register
shifts scan data instead. No test is written for this mutant.

Ingress 98
----------

``held_q`` keeps the entry of a dropped cell for the next cell. A drop
(``parity_drop_q`` or ``bitmap_drop_q``) is flagged for one cycle, in the
cycle after beat 7, and ``allocate`` is held off while the drop flag or
``held_q`` is set, so the next cell's beat 0 reuses ``cell_entry_q`` instead
of taking an entry from the free list. ``held_q`` carries the hand-over
when that beat 0 comes later than the drop flag. The clear ends the
hand-over once beat 0 has used it. ``allocate`` is read only at beat 0,
every cell has beats 1 to 7 before the next beat 0, and a drop is flagged
only at beat 0, so a clear on any of beats 1 to 7 gives the same
``held_q`` at every beat 0. The unit proof shows that no output of
``ingress_receive`` changes, for every input sequence from reset, and the
partition sees the unit only through those outputs.

The partition proof did not close. Signal correspondence leaves 1,262 of
7,179 latches because ``held_q`` differs between the copies, and with it
everything that depends on ``allocate``. Tried:

* PDR after signal correspondence, 28 min 20 s: 13 anytime passes, up to
  frame 68, no result.
* ABC's ``dprove`` after signal correspondence: no failure in 18 frames of
  BMC, then no result in 7 min, stopped.
* Three facts about ``held_q`` added as assertions (equal in both copies at
  beat 0, 0 inside a cell in the original, a drop flagged only at beat 0,
  formal/ingress_lemmas.sv): PDR proved the three within 40 s but not the
  outputs in 25 min, and signal correspondence still left 1,259 latches.
* The same proof with a limit of 1,200 s: the three facts proved, the
  outputs not (``DONE (TIMEOUT, rc=8)``). It took 22 min 1 s.

Since the unit proof already covers every output of the partition,
``make formal-mutants`` runs the two crossbar proofs, the crossbar's
expected counterexample and the ingress unit proof, and the partition-level
proof stands apart as ``make formal-ingress98-partition``, which fails while
it stays undecided.

Not run
-------

No testbench test was written, because neither mutant changes a defined
output. No bounded check stands in for the open partition proof. The
crossbar proof at the top level, across the ingress relay, was not run; the
step from ``eg_data`` to ``tx_data`` above rests on reading the relay.

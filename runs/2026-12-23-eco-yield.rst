ECO rule at a stopped output, and run C8
=======================================

The ECO revision of release 1.3 dropped every unicast candidacy of an input
whose multicast head was partly served. A head that waits for an output
whose receiver has stopped returning credits is partial for as long as the
receiver stops, so the input sent no unicast cell at any output meanwhile,
its buffer filled, and it stopped returning credits to its own sender. The
requirement asks only that such a head outrank unicast requests at its
remaining outputs in both engines.

The case
--------

``+test=stopped_receiver`` (tb/eider_xbar_tb.sv): receiver 6 returns no
credits, input 1 fills both planes of output 6 with 40 unicast cells, input
0 sends unicast cells for output 0 at line rate, then one multicast cell
for outputs 6 and 7 and more unicast cells for output 0. The head wins
output 7 in slot 79 and waits for output 6. The test counts input 0's cells
on output 0 in the 50 slots after that win.

.. list-table:: Output 0 cells of input 0 in the 50 slots after the win
   :header-rows: 1

   * - Revision
     - 1.111 ns
     - 1.0 ns
   * - base
     - 50
     - 50
   * - ECO, patch as first written (2a8ffc6), with the model of that rule
     - 0
     - 0
   * - ECO, patch as first written, with the current model
     - BENCH FAIL at cycle 665 (``tx port 0: expected sop ... seen idle``)
     - the same
   * - ECO, current patch
     - 50
     - 50

Cause and fix
-------------

The patch gated both unicast candidacies and engine 0's candidacy of an
input with a partial head with ``~partial`` at every output. That was
needed only because engine 1 withholds an input that is also a unicast
candidate of engine 0, which would keep a partial head from engine 1. The
gate now applies only there: an input yields its unicast candidacy at
engine 0 where ``yield0 = ~slot_start & won & hit1``, that is in cycles
W(s)+1 to W(s)+7 where engine 1 can grant its partial head (``hit1`` holds
the residual bit and engine 1's plane not full). The favored terms and the
pick are unchanged, so a partial head outranks unicast requests at each
remaining output in both engines, each input takes at most one cell per
slot (the model's internal check held in every bench run), and the step
stays one cycle. An input may now be unicast-taken earlier in a walk and
leave its head for a later slot, within the bound of R18 (review entry
R20).

``make formal-eco`` proves the patched allocator equal from reset to the
rule as written (``formal/allocator_priority_reference.patch``) in 16 s,
and ``make formal-eco-case`` refutes its bad case in 16 s. The proof's
``&scorr`` with its default circuit-based solver left 1,979 of 2,322
registers unmerged on this miter, even with the same patch on both sides,
and the following PDR ran for over 20 minutes without an answer; with
``-c`` (the CNF solver) every pair is merged. A reference that tests the
residual (``partial = won & |residual``) in the yield, or the input's slot
state, needs invariants beyond register correspondence and was not proved.

At the cut points of the metal-only change (``eco/allocator_cuts.v``) the
requests become::

    compete0 = (candidate0 & ~yield0 & ~any_favored0) | favored0
    compete1 = (candidate1 & ~any_favored1) | favored1

so the residual registers are no longer tapped and the allocator's
``slot_start`` is.

Trial mapping
-------------

``scripts/eco_trial_map.sh`` on the spare families, LVT at SS, both
candidacies high-true. The eight flags are flops and counted apart.

.. list-table:: Need of the change per family against the release 1.3 pool
   :header-rows: 1

   * - Family
     - Rule as first written
     - Current rule
     - Pool
   * - INV
     - 25
     - 24
     - 68
   * - NAND2
     - 31
     - 32
     - 76
   * - NOR2
     - 15
     - 16
     - 48
   * - NAND3
     - 1
     - 0
     - 4
   * - NOR3
     - 9
     - 8
     - 16
   * - NAND4
     - 18
     - 2
     - 40
   * - AOI21
     - 9
     - 8
     - 26
   * - OAI21
     - 32
     - 24
     - 72
   * - AOI22
     - 7
     - 8
     - 16
   * - gates
     - 147
     - 122
     - 390
   * - flops
     - 8
     - 8
     - 16

The NAND4s that ORed each input's residual are gone. The pool, sized at
about twice the first need, is kept, and the base is not rebuilt. On the
release 1.2 pool's families the change now needs 142 gates (INV 32, NAND2
34, NOR2 36, OAI21 32, AO22 8) against that pool's 104 (16, 24, 24, 16 and
16), and its flags still need clocked spare flops in a chain, so the reason
for the release 1.3 base (review entry R23) stands.

Bench
-----

The model drops engine 0's unicast candidacy of an input whose partial head
is a multicast candidate of engine 1 where engine 1's plane is below 16, in
cycles with j0 of at least 1, before either engine picks, and logs each
such drop. ``+test=priority`` now checks that rule in a directed case in
which output 6 takes two partial heads ahead of a unicast cell and an
unflagged multicast cell that the pointers favor, one of them on engine 1
in place of its input's candidacy at a full output 7, and in which the same
inputs take unicast cells at outputs 3 and 5 while their heads wait. Under
the first rule it fails with 5 errors. ``signoff run --only design,bench``
passes on the RTL of both revisions at both grades (14 runs for the base,
15 for the ECO), ``scripts/coverage.sh`` passes (ECO top 679 of 679 lines,
282 of 285 branches), and the top's mutants are all caught (30 of 30, and
20 of 20 control).

AXI reset crossing
------------------

The crossing entry for the raw AXI reset (``scheme = "other"``, from
``aresetn``) had no ``to``, so it took every crossing that starts at the pin,
the first stage of the synchroniser ``u_axi_reset`` included, and nothing of
the AXI reset was verified. It now lists the slave's registers that the raw
pin reaches through ``write_open`` and ``read_ready`` (66 ends), and a
``scheme = "reset"`` entry takes the rest.

.. list-table:: Crossings from ``aresetn`` (``crossings/crossings.tsv``)
   :header-rows: 1

   * - Configuration
     - Entry taking ``u_axi_reset.meta_q``
     - Result
   * - base top before (C8 build, ``--only crossings``)
     - ``other/aresetn``, not verified
     - PASS, 5 of 5 items
   * - base, metal-only and all-layer tops at both grades (C8, e890618)
     - ``reset/aresetn``; the other 66 ends ``other/aresetn``
     - PASS, 6 of 6 items in each of the six runs

Run C8
------

C8 is a fresh clone of 2a8ffc6 with an empty build folder. ``make
build-eider_xbar`` built the partitions and the base top (21:13:52 to
22:37:51, 1 h 24 min, both partitions side by side); the checkout was then
brought to e890618 and ``make gds-eider_xbar_metal gds-eider_xbar_eco``
built both ECO revisions (22:38 to 23:18, 40 min). The partitions were
signed off at 2a8ffc6 (900 MHz) and c0c8af2 (1.0 GHz), whose partition
inputs are those of e890618, and the tops at e890618, three top runs at a
time. The base top's 1.0 GHz run was made twice: the first, started
while the ingress 1.0 GHz run was emptying its folder, failed its power and
levels checks on the missing partition report, and the second passed them.

.. list-table:: C8 sign-off (setup at SS and hold at FF, functional mode, ps)
   :header-rows: 1

   * - Level
     - 900 MHz
     - 1.0 GHz
   * - ingress
     - SIGNOFF PASS, 27 passed; setup +92.3, hold +8.1
     - SIGNOFF PASS, 27 passed; setup +22.3, hold +8.1
   * - crossbar
     - SIGNOFF PASS, 27 passed; setup +150.6, hold +7.6
     - SIGNOFF PASS, 27 passed; setup +99.0, hold +7.6
   * - base top
     - SIGNOFF OPEN, 27 passed, open: ir; setup +221.6, hold +6.1
     - SIGNOFF OPEN, 27 passed, open: ir; setup +110.6, hold +6.1
   * - metal-only ECO
     - SIGNOFF OPEN, 27 passed, open: frozen, ir; setup +30.8, hold +6.0
     - SIGNOFF OPEN, 26 passed, open: frozen, ir, slack; setup -80.2, hold
       +6.0
   * - all-layer ECO
     - SIGNOFF OPEN, 28 passed, open: ir; setup +116.1, hold +6.0
     - SIGNOFF OPEN, 28 passed, open: ir; setup +5.1, hold +6.0

The partitions and the base top read every figure of C7. Both ECO revisions
pass equivalence with the newly patched RTL and the ECO bench on their
netlists (15 runs, ``+test=stopped_receiver`` among them), and the
all-layer revision passes its frozen check with no exception.

The metal-only revision used 130 spares (122 gates and 8 flops: 100 in the
input clusters, 25 in the pick clusters and 5 in the fence grid) and left
276, with no hold spare (0 endpoints under 5 ps at FF on the extracted
wires); its edit stage changed 258 nets (C7: 354) and compared 4,994 points
with 0 differing. At global route the change read -24.7 ps at 1.0 GHz
(C7: -1.8 ps), and routed -80.2 ps (C7: -75.8 ps), 195 endpoints and
-5,131 ps in all (C7: 262 and -7,185). The worst path starts at ``hit1`` of
input 4 (SDFHx1 SLVT, 96 ps clock to QN) and passes four patch gates
(NOR2xp33, AOI22xp5, NAND4xp75 and OAI21x1, all SLVT; 105, 102, 78 and 72
ps) into arbiter 1 and on to ``hit0_open`` of input 0. The frozen check
counts 283 VIA12 changes under M1 (C7: 387), and ``make mask-diff`` finds
M1 with 118 more shapes and 0.066 um² of XOR area, every layer below it the
same and V1 to M7 changed. The all-layer revision takes 129 Vt swaps
(C7: 206) from -80.2 to +5.1 ps at 1.0 GHz, with hold at FF unchanged at
+6.0 ps.

Both ECO revisions flush all 24 chains, pass the four-state reset check on
their netlists, and read flat timing of +116.1 / +3.3 ps (all-layer) and
+30.8 / +3.3 ps (metal-only) at 900 MHz, and +5.1 / +3.3 and -80.2 (FAIL)
/ +3.3 ps at 1.0 GHz (setup at SS, hold at FF). ``make ir-split-metal`` and
``ir-split-eco`` pass. The SLVT share of the slice is 1.34% with the
metal-only revision and 1.37% with the all-layer one.

``make handoff`` (H5) ran on C8's build at e890618, 00:18:10 to 00:56:51
(38 min 41 s), rebuilding no stage. The views of the all-layer and
metal-only revisions equal the base's, the standalone SDC of the five
levels pass at both grades, and the pin-order view and LEF of all three
revisions equal release 1.0's in all 1,298 pins. As in H4 it then fails
where it writes the metal-only revision's changed-mask list, on M1.

Not run in C8: ``signoff run --release``.

Top hold on the routed wires, and the allocator ECO
===================================================

Run T6 left the top 0.3 ps short of hold at FF at one endpoint
(``spine_req_output_q[2]`` to ``u_allocator.request_output[2]``), and the ECO
revision had not been laid out. Run T7 is T6 with a hold fix on the routed
and extracted wires, and runs E1 to E3 are the ECO, a script on T7's final
database.

Top hold fix (T7)
-----------------

The first fix was ``repair_timing -hold`` on the extracted wires, with the
five new buffers placed among the locked cells and their nets routed again.
The global route took the change incrementally, but the detailed router,
given the routed database, routed every net again over the old wires::

    Completing 10% with 0 violations.
    Completing 20% with 203403 violations.

That run was stopped. The stage that replaced it (``flow/eider_xbar/fix.tcl``,
between the detailed route and the final stage) gives the data-path cells of
each endpoint under 10 ps of hold at FF the next slower Vt, which has the
same footprint and pins, so no wire changes. A swap that lowers the worst
setup slack is taken back. Five buffers went from LVT to RVT::

    place1053 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R (endpoint u_allocator.request_output[2]$_DFF_P_/D, hold slack was -0.3 ps)
    place1060 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R (endpoint u_allocator.request_bitmap[7]$_DFF_P_/D, hold slack was 3.7 ps)
    hold wns fast 3.3 ps
    setup wns slow 33.2 ps

The first endpoint has no other cell to slow, so it stays at +3.3 ps, the
same in the flow's extraction and in sign-off's.

The stage first extracted the wires in its own session and wrote its
database afterwards. Extraction drops the router's patches, so the first
sign-off of T7 failed routing (14,388 M2 minimum-area and 1,295 corner
spacing markers) and lvs (4 M2 shapes of the database missing from the
GDS)::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Extraction now runs in a session of its own (``flow/extract.tcl``) and the
fix stage reads its SPEF.

ECO (E1 to E3)
--------------

The patch in ``eco/`` is synthesized only as the reference for
equivalence. The layout change is ``flow/eider_xbar_eco/eco.tcl`` on T7's
final database. ``scripts/eco_points.py`` simulates the base netlist on
4,096 random register states and matches every net with register-level
functions of the unpatched allocator. Every input's grant in both engines,
its pop and the core reset have nets of their own, and so does engine 0's
candidacy of every input, but engine 1's candidacy of inputs 3 and 5 has
none.

E1 first cut engine 0's candidacy at those nets. The check of the changed
netlist against the resynthesized RTL found 353 registers whose next state
differed, because the arbiter also reads the candidacy registers by other
paths. The script then masked the registers that the candidacy reads
(``request0``, ``request0_open``, ``request1_open``, ``unicast0``,
``unicast1``) and corrected their two other readers, and the check passed
on all 4,973 points. E1 added 248 cells, routed with no violation in 42
minutes, and missed setup by 211.5 ps at SS: the new logic took 458 ps
(``residual`` to ``gnt_last``, ten LVT gates ahead of the masks) on paths
that had about 250 ps of slack, and 9 new loads on the core reset's first
copy took its slew to 455 ps.

E2 shortens that logic. The patch now defines the favored inputs from the
flag, a multicast candidacy and a free slot in the engine, since a hit
leaves the residual nonempty (the ECO benches pass, 14 of 14). Each
engine's any-favored is one NAND of two AND4s, placed once for each half of
the inputs, the masks are one complex gate after it, the gates are SLVT,
each input reads its nearest copy of the core reset, and ``slot_start``
reaches the new gates through a buffer. With placement parasitics the worst
setup slack went from -119.4 ps to -36.8 ps, and after routing it was
-70.6 ps, on ``hit1`` of input 1 to ``selection_input[0][5]``, whose capture
clock arrives 70 ps before the launch. The ECO's fix stage
(``flow/eider_xbar_eco/fix.tcl``) therefore also gives the cells of failing
setup paths the next faster Vt, flops too, and takes back a swap that would
take hold at FF under its margin::

    u_allocator.g_input\[1\].u_input.hit1$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (endpoint u_allocator.selection_input[0][5]$_DFFE_PP_/D, setup slack was -70.6 ps)
    hold3360 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (endpoint u_allocator.g_input[6].u_input.gnt_last$_SDFF_PP0_/D, setup slack was -26.1 ps)
    after the setup swaps: setup wns slow 0.2 ps, hold wns fast 8.3 ps

E2's sign-off failed on two faults of the change and two of its
configuration. The revision word still read 0x00010000: equiv found
``u_axi_lite_slave.rdata_q[0]``, and gatesim the ``errors`` and ``reset``
benches. The random check had missed it, because a read of that word needs
eight address bits at 0 at once. The frozen table excepted the fill, which
the check does not count as a change, and the power workload kept the base
bench's run name. The rtl check found the next states of ``request0``,
``request0_open``, ``request1_open`` and ``count`` of every input different
from the RTL, with 144 ``count`` registers of the RTL left without a
partner in the netlist. Setup (+0.2 ps), hold (+8.3 ps at FF), DRC, LVS,
routing, clocks and the goals (275 cells added, 0 moved) passed.

E3 adds the revision bit (two gates ahead of ``rdata_q[0]``), and the check
before routing now runs eight sets of random states, in seven of which each
source is 1 with a probability of one eighth, one half or seven eighths; it
finds E2's miss and passes E3. E3 added 277 cells, routed with no
violation, and after its fix stage (2 hold and 16 setup swaps) read setup
+0.1 ps at SS and hold +8.4 ps at FF.

E3's sign-off (``signoff run -D variant=eco --record`` at ff51097) gives
SIGNOFF OPEN with 29 checks passed, the ir tool row of the base top open
and nothing else failed: equiv, rtl and gatesim (20 of 20 runs on the final
netlist, the priority bench among them) agree with the patched RTL, and
frozen passes with 277 cells added, 18 resized and none moved or removed.

==============================  ========================  ========================
sign-off figure                 T7 (base)                 E3 (ECO)
==============================  ========================  ========================
setup SS / TT / FF, func, ps    +33.2 / +77.2 / +101.3    +0.06 / +72.1 / +96.5
hold SS / TT / FF, ps           +39.2 / +26.5 / +3.3      +31.8 / +16.4 / +8.4
flat timing, setup / hold FF    +33.2 / +2.8              +0.06 / +3.3
power TT, workload, mW          240.8                     240.8
drop at the top's own cells     0.39% / 0.35%             0.41% / 0.38%
DRC, router                     0, 0                      0, 0
wire length, um                 180,128                   184,529
==============================  ========================  ========================

The scan flush of E3's routed database passes all 24 chains, the top's
``clk`` chains at 840, 838 and 836 flops. ``runs/img/eider_xbar_eco_final.png``
is E3's routed top.

E3's worst setup path at SS (flow's final report, the same 0.1 ps that
sign-off reads as 0.058 ps), from an input's ``hit0`` through the new
any-favored logic and ``request0_open``'s mask into the frozen arbiter::

    129.6  514.3 ^ u_allocator.g_input[0].u_input.hit0$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     49.5  563.8 v eco_input0_hits0/Y (NOR3x1_ASAP7_75t_SL)
     54.3  618.1 ^ eco_input0_not_favored0/Y (NAND2x2_ASAP7_75t_SL)
     78.8  696.9 ^ eco_none_favored0_low_1/Y (AND4x2_ASAP7_75t_SL)
     24.5  721.4 v eco_input4_any_favored0/Y (NAND2x1_ASAP7_75t_SL)
     41.2  762.6 v eco_input4_request0_open/Y (AO21x1_ASAP7_75t_SL)
     ...
     13.3 1411.7 ^ _18364_/Y (OAI21x1_ASAP7_75t_R)
                    0.1   slack (MET)   endpoint u_allocator.g_input[3].u_input.count[1][2]

T7's worst setup path is the register bus's, ``s_axi_wvalid`` to
``s_axi_wready`` (+33.2 ps), as in T6, and its worst hold path the one
fixed above (+3.3 ps at FF).

Not done: the ECO's setup margin is 0.06 ps, and no run rebuilt the ECO
from a clean build folder.

ECO restructured for the 1.0 GHz grade (E4, E5)
================================================

Runs E4 and E5 take the ECO stage (``flow/eider_xbar_eco/eco.tcl``, then
extraction, the fix stage and the final stage) on a copy of run C1's base
top and partitions, under ``constraints/eider_xbar_1ghz.sdc``. E4 is the
ECO script as at 8f5a041, E5 the restructured one at e71756d, and both use
the fix stages of e71756d. Figures are at SS with extracted parasitics and
propagated clocks, read by ``scripts/level_paths.tcl`` and grouped by
``scripts/path_groups.py``, unless a line says otherwise. The copied base's
stage stamps differ under the new constraints, so make would have rebuilt
the base top; the stage commands of ``flow/pnr.mk`` were run directly, with
the environment that make exports for ``eider_xbar_eco``.

Cause
-----

Under the 1.0 GHz constraints C1's ECO missed setup by 107.4 ps on the
allocator, where C1's base top has 62.2 ps to spare. From the register
output to the mask, the ECO took 250 ps of the step, in five gates and a
long wire between the two groups of inputs, which sit about 60 um apart at
the ends of the allocator::

    128.7  520.3 ^ u_allocator.g_input[5].u_input.hit0$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     46.5  566.8 v eco_input5_hits0/Y (NOR3x1_ASAP7_75t_SL)
     57.8  624.6 ^ eco_input5_not_favored0/Y (NAND2x2_ASAP7_75t_SL)
     75.4  700.1 ^ eco_none_favored0_high_0/Y (AND4x2_ASAP7_75t_SL)
     28.2  728.3 v eco_input0_any_favored0/Y (NAND2x1_ASAP7_75t_SL)
     40.8  769.1 v eco_input0_request0_open/Y (AO21x1_ASAP7_75t_SL)
     ...
   -107.4   slack (VIOLATED), endpoint u_allocator.occupancy[0][6]

Fix
---

The patch now reads engine 0's favored term from ``won``, ``hit0_open`` and
``unicast0``, since ``hit0_open`` implies ``hit0``, so each favored term is
one NOR3 of three register outputs. Each group ORs its four favored terms in
one OR4 for each pair of inputs of either group, at the group's centroid, so
the copy for the other group drives the long wire with at most six masks.
Each mask takes both groups' copies in one AOI221, AO221 or OR4, so a
register reaches the frozen logic through three gates. Partial is one AOI21
of the flag and two AND4s of the residual, and each mask is placed at the
centroid of the loads that it takes over. The change adds 273 cells (8
flags, 265 SLVT gates) in place of 277, and the check before routing passes
on all 4,973 points. The same path in E5::

    113.4  501.9 v u_allocator.g_input[6].u_input.won$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     30.8  532.7 ^ eco_input6_favored0/Y (NOR3x2_ASAP7_75t_SL)
     53.3  586.0 ^ eco_any_favored0_1_other1/Y (OR4x2_ASAP7_75t_SL)
     71.3  657.3 v eco_input3_unicast0/Y (AOI221x1_ASAP7_75t_SL)
     ...
      1.8   slack (MET), endpoint u_allocator.occupancy[0][26]

Selecting after the arbiters, or masking at the candidacy nets, needs a net
that carries each input's candidacy or grant alone. The frozen netlist has
a ``candidate0`` net for every input but no ``candidate1`` net for inputs
3 and 5, and with the ``candidate0`` nets, or the ``win0`` nets, driven with
the new function in the random-state simulation of ``scripts/eco_points.py``,
462 and 294 register next states still differed from the resynthesized RTL,
because synthesis reads the candidacy registers in the arbiter and in the
grant logic by other paths as well. The masks therefore stay at the
registers. Two placements were tried with global-route parasitics and taken
back, against -105.4 ps for E5: the copies for the other group placed
halfway (-119.2 ps), and with that not-favored taken from the favored term
through an inverter in place of its own OR3 (-110.2 ps).

Proof and bench
---------------

``make formal-eco`` compares the outputs of module ``allocator`` with the
ECO patch against the rule as first written
(``formal/allocator_priority_reference.patch``), from reset with every input
free. Signal correspondence over three frames proves every register pair
equal, and the proof passes in 14 s. With the default single frame it was
still undecided after 10 minutes. ``make formal-eco-case`` applies a patch
whose engine 0 favors a head without its flag, and fails as it must::

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_43741 at  step 12

The top was not compared, because the patch changes no other module but
``eider_pkg``, whose revision word is the same in both patches.
``signoff run signoff/eider_xbar.toml -D variant=eco --only bench`` passes
14 of 14 items on the patched RTL, the priority bench among them, with
57.606 Gb/s per port.

Results
-------

==========================================  ==========  ==========
figure                                      E4          E5
==========================================  ==========  ==========
worst allocator path, global route, ps      -169.5      -105.4
same, extracted, before the setup swaps     -176.1      -92.0
setup swaps in the fix stage                742         70
worst allocator path, final, ps             -28.3       +1.8
hold at FF, final, ps                       +10.9       +9.6
cells added                                 277         273
cells moved / resized (frozen check)        not run     0 / 68
routing violations                          0           0
==========================================  ==========  ==========

The worst endpoint of each allocator register group after the final stage,
beside C1's ECO read under the same constraints (its swaps were made at the
1111 ps period):

==========================  ==========  ==========  ==========
endpoint                    C1 ps       E4 ps       E5 ps
==========================  ==========  ==========  ==========
``occupancy``               -107.4      +15.8       +1.8
``pointer``                 -100.4      +2.8        +18.9
``selection_input``         -96.1       -28.3       +4.5
``sel_input``               -76.8       -8.0        +6.1
``residual``                -98.3       +11.8       +11.0
``read_pointer``            -96.9       +11.8       +12.6
``unicast0``                -93.8       +8.0        +23.0
``hit1``                    -84.6       +9.1        +24.2
==========================  ==========  ==========  ==========

``signoff run -D variant=eco --only frozen,goals`` on E5 passes frozen (7 of
7 items) and reads 273 cells added, 0 moved, 0 removed and 68 resized, and
``--only equiv,rtl`` passes both (6 of 6 items each): E5's final netlist is
proved equal to the synthesized patch and to its RTL. ``--only gatesim``
passes 20 of 20 items, the benches on the synthesized and the final netlist. The scan flush of
E5's fixed database passes all 24 chains, the top's ``clk`` chains after
838, 840 and 836 shifts.

Fix stages
----------

Under the 1.0 GHz constraints the ECO's fix stage stopped with ``Error:
fix.tcl, 83 invalid command name "NULL"``: a path through a port has a point
without an instance. Both fix stages (``flow/eider_xbar/fix.tcl`` and
``flow/eider_xbar_eco/fix.tcl``) now skip such points. The base top's
AXI4-Lite paths fail at this grade in both revisions (-183.1 ps in E4), so
the ECO's setup swaps now take only paths to allocator registers.

Not checked
-----------

The rest of E5's sign-off (slack at every corner, DRC, LVS, drop and the
others) was not run. Hold at FF is +9.6 ps, met but under the
flow's 10 ps margin. The AXI4-Lite paths of the base top (-183.2 ps) are
unchanged. E4's route ended in ``Error: eco.tcl, 454 extra characters after
close-quote`` after its database and report were written. The script had
been changed while the run went on, and it had 453 lines when the run
began. E4's later stages were run on the database that it wrote.

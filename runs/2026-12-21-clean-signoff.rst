Clean sign-off of every level (C1)
==================================

Run C1 is ``make signoff`` from a fresh clone with an empty build folder
(``build`` a link to a new folder under /var/cache), on a machine with 15
cores. It builds both partitions side by side from RTL to GDS, then the top
and its ECO revision, runs ``signoff run --record`` on every level and
variant, and then every project check. The run was started at commit
294477c. The partitions were built there, and the top's detailed route
failed on the new outline, so the top was fixed twice at its cause (below)
and ``make signoff`` was started again at commit 623d31e. The partitions'
stages were not rebuilt, since their stamps, which hash every input of a
stage, are the same at both commits (``git diff 294477c 623d31e`` touches
only the top's and the ECO's flow files, ``flow/pnr.mk`` in a variable that
is empty at the partitions, and doc/). Every sign-off run and every project
check below ran at 623d31e, the top and the ECO from their global route and
their route stage.

Times
-----

From build/signoff/times.log of both starts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Start
     - End
     - Time
   * - ``ingress``, RTL to GDS and views (294477c)
     - 13:25:44
     - 14:01:51
     - 36 min 7 s
   * - ``crossbar``, RTL to GDS and views (294477c)
     - 13:25:44
     - 14:35:21
     - 1 h 9 min 37 s
   * - ``eider_xbar``, global route to GDS (623d31e)
     - 15:56:55
     - 16:23:35
     - 26 min 40 s
   * - ``ingress`` sign-off
     - 15:56:55
     - 16:08:59
     - 12 min 4 s
   * - ``crossbar`` sign-off
     - 15:56:55
     - 16:04:37
     - 7 min 42 s
   * - ``eider_xbar`` sign-off
     - 16:23:35
     - 16:49:52
     - 26 min 17 s
   * - ``eider_xbar_eco``, ECO route to GDS
     - 16:23:35
     - 16:45:35
     - 22 min 0 s
   * - ``eider_xbar_eco`` sign-off
     - 16:45:35
     - 17:03:42
     - 18 min 7 s
   * - project checks
     - 17:03:42
     - 17:20:57
     - 17 min 15 s
   * - ``make signoff`` at 623d31e
     - 15:56:55
     - 17:20:57
     - 1 h 24 min 2 s (634 min of CPU)

The top's floorplan, power grid, placement and tree took 11 min in the
first start (14:35:21 to 14:46:31) and were not redone. The crossbar's
detailed route took 53 min 36 s at 8 threads, with 13,341, 4,365, 3,743,
626, 144, 75, 68, 10, 10 and 0 violations, and the top's about 13 min.

The top's detailed route
------------------------

With the 10.368 um channels the crossbar's west edge lies at 82.08 um,
exactly 144 of the global router's 0.57 um gcells from the die's corner.
The gcells that hold the crossbar's west pins (M4, ``scan_in``,
``scan_out``, ``scan_en``, ``test_mode``) therefore lie wholly over the
crossbar, which obstructs M1 to M6. The global router reached some of
those pins from M7 inside that gcell, since vias inside a gcell cost it no
capacity, for example ``scan_out[0]``::

    guide M7 82.08 110.58 82.65 121.98
    guide M6 82.08 121.41 82.65 121.98
    guide M5 82.08 121.41 82.65 121.98
    guide M4 82.08 121.41 82.65 121.98

The detailed router, held to those guides, stopped at 6 violations (a copy
of the top built on the partitions' views from their global route, with
6,010, 509, 287, 14, 10, 10, 6 and then 6 in every later pass), shorts
on M6 at x = 82.08 um against the crossbar's M6 supply pins, which reach
its edge. On the old outline the crossbar stood at
84.672 um, and the same gcells lay partly in its halo.

The router's ``-grid_origin`` was tried first: it moved the guides that the
router writes by half a gcell but not the router's own grid, so the
``test_mode`` net still dropped inside the crossbar. The fix
(``flow/eider_xbar/gcells.tcl``, in the top's global-route stage and the
ECO's route) copies, after each global route, every guide of a partition
pin's net in the gcell column of such a drop one gcell out of the
partition, which gives the detailed router a drop in the halo and an M4
run into the pin. In C1 29 guides of 4 nets were copied, and the detailed
route ended with 0 violations. A check after the copy fails on any guide
inside a partition's obstructions without its copy. On the global route of
that copy, which has no copied guides, it failed as it should::

    net net133: M6 guide at 82080 118560 82650 119130 inside a partition, with no copy west of it
    Error: gcheck3.tcl, 3 12 guides of partition pins' nets lie inside the partitions' obstructions

The top's slew
--------------

The first top that routed clean (commit 6620fbb) failed sign-off's
electrical check at 4 pins at SS::

    fail slew/func/SS: 4 pins over; worst place1043/A 0.3599 ns (at most 0.32), u_allocator.g_input[1].u_input.gnt_output[0]$_SDFF_PP0_/SI 0.3423 ns (at most 0.32)

Both nets run over 100 um along the spine (``_01179_``, from an SDFHx1 to a
buffer 104 um away, and ``_03743_``, 172 um from an OR2x2). The global
route had estimated 281.9 and 251.0 ps at the two worst pins, with 20.3 and
32.9 fF of wire, and the extracted wires gave 25.0 and 37.9 fF, so routing
added 28% and 34% to their slew, against 5% in run T4, for which the
top's repair kept 10% of margin. The top now repairs slew at global route
with 30% to spare (``flow/eider_xbar/grt.tcl``, commit 623d31e). That
added 14.8 um² of buffers, and the routed top has no pin over the limit.

Pictures
--------

The routed levels of C1, from their final stages (each level's own wires;
the top's show the partitions as outlines):

.. image:: img/ingress_final.png
   :width: 40%

.. image:: img/crossbar_final.png
   :width: 60%

.. image:: img/eider_xbar_final.png
   :width: 100%

.. image:: img/eider_xbar_eco_final.png
   :width: 100%

Verdicts
--------

The verdict lines of the four runs at 623d31e::

    SIGNOFF PASS ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crossbar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN eider_xbar-base (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN eider_xbar-eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in a fresh clone, which has no copy of the
locked limits' source to compare with; the limits themselves are the
committed copies. The top's open item is the tool row::

    fail drop/VDD: 4.3557 % (at most 1.5), 30.5 mV at u_crossbar (239.328, 139.677) [open: tool: ...]
    fail drop/VSS: 2.1006 % (at most 1.5), 14.7 mV at u_crossbar (239.328, 139.293) [open: tool: ...]

Timing
------

Worst slack per mode and corner in sign-off (setup includes the output
checks, hold the output holds). TNS is 0 wherever the worst slack is
positive, which it is everywhere.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Level
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``ingress``
     - func
     - 68.2
     - 131.9
     - 168.2
     - 26.5
     - 14.2
     - 6.0
   * - ``ingress``
     - shift
     - 68.2
     - 131.9
     - 168.2
     - 26.5
     - 14.2
     - 6.0
   * - ``crossbar``
     - func
     - 1.1
     - 139.2
     - 215.7
     - 48.3
     - 29.8
     - 15.6
   * - ``crossbar``
     - shift
     - 239.9
     - 422.4
     - 521.6
     - 48.3
     - 29.8
     - 15.6
   * - ``eider_xbar``
     - func
     - 39.4
     - 81.3
     - 104.3
     - 43.1
     - 30.4
     - 17.9
   * - ``eider_xbar``
     - shift
     - 158.7
     - 267.2
     - 330.5
     - 43.1
     - 30.4
     - 17.9
   * - ``eider_xbar_eco``
     - func
     - 3.6
     - 80.9
     - 104.0
     - 41.6
     - 26.6
     - 10.9
   * - ``eider_xbar_eco``
     - shift
     - 185.2
     - 290.6
     - 351.7
     - 41.6
     - 26.6
     - 10.9

The top's worst setup path is ``s_axi_wvalid`` to ``s_axi_wready`` and its
worst hold at FF ``spine_req_output_q[3]`` to
``u_allocator.request_output[3]``. Flat timing over the final netlists and
SPEF of all levels (``make flat-timing flat-timing-eco``)::

    func   SS           39.430        0.000       26.526        0.000
    func   FF                -            -        4.306        0.000
    shift  SS          143.423        0.000       26.526        0.000
    shift  FF                -            -        4.306        0.000
    FLAT TIMING PASS
    func   SS            3.551        0.000       26.526        0.000
    func   FF                -            -        5.487        0.000
    shift  SS          173.817        0.000       26.526        0.000
    shift  FF                -            -        5.487        0.000
    FLAT TIMING PASS

The ECO's setup margin, 0.06 ps in E3, is 3.6 ps in C1. Its fix stage
swapped 25 cells of the allocator's step to a faster Vt (the first at
``hit0`` of input 6, -65.1 ps before the swaps) and 2 buffers to a slower
one for hold. The base top's fix stage found nothing to swap (hold +14.9 ps
at FF in the flow).

Floorplan
---------

The channels are 10.368 um, the top's outline 478.656 x 166.86 um
(79,868.5 um², the specification's goal 80,685.49 um²), and the partitions'
9,934.9 and 15,114.7 um², each at its goal. ``check_floorplan`` passed 10,
9 and 10 items on the ingress, crossbar and top, and the feed points that
``make partition-sources`` wrote from the top's grid equal the committed
``signoff/*.sources.toml`` (357 vias a rail for each ingress, 540 and 549 for
the crossbar).

IR drop
-------

``make ir-split`` (the same for the ECO)::

    PASS ir VDD: worst drop at the top's own cells 2.74 mV (0.39%, at most 1.5%) at FILLER_356_4486 (242.406, 97.470), over 685046 terminals
    PASS ir VSS: worst drop at the top's own cells 3.19 mV (0.46%, at most 1.5%) at FILLER_356_4474 (241.731, 97.200), over 685046 terminals
    PASS ir VDD u_crossbar: top's drop at the feed vias worst 9.24 mV (1.32%, at most 1.5%) at M6 (241.360, 161.277), mean 0.52 mV (0.07%), over 540 vias
    PASS ir VDD u_crossbar: worst feed via and partition 9.24 + 8.78 mV = 18.02 mV (2.57%, at most 3.0%), ...
    FAIL ir VSS u_crossbar: top's drop at the feed vias worst 14.69 mV (2.10%, at most 1.5%) at M6 (396.240, 160.893), mean 0.51 mV (0.07%), over 549 vias
    PASS ir VSS u_crossbar: worst feed via and partition 14.69 + 5.76 mV = 20.45 mV (2.92%, at most 3.0%), ...
    note ir VSS u_crossbar: under the partition's own feed currents (largest 1.42 mA) the worst feed via drops 1.95 mV (0.28%) at M6 (194.064, 133.893), mean 0.51 mV
    PASS ir VDD u_ingress0: top's drop at the feed vias worst 1.06 mV (0.15%, at most 1.5%) ...
    PASS ir VSS u_ingress0: top's drop at the feed vias worst 0.80 mV (0.11%, at most 1.5%) ...

The failing via carries 10.75 mA in the sign-off analysis, which ties the
crossbar's 203.9 mA to one node joined to the middle and both ends of each
pin rectangle (``make ir-nodes``: the largest pin point, at the east end of
a VSS strap, M6 (396.240, 117.693), returns 12.6 mA). The crossbar's own
run, fed at the same 549 vias, puts at most 1.42 mA through any of them, so
the failure comes from the analysis' single node, as the tool row does. It
is listed as the project's own row ``ir-split`` in signoff/pending. The
denser M7 grid (5.184 um pitch against 8.64) lowered the node's reading
from 6.01% and 5.58% in T7 to 4.36% and 2.10%, and the VDD feed vias from
1.47% to 1.32%.

Inside the levels, fed at the top's vias: ingress VDD 0.76%, VSS 0.64%;
crossbar VDD 1.25%, VSS 0.82%. Power at TT on the workload: ingress
22.87 mW, crossbar 142.7 mW, top 240.7 mW with the partitions, in both
revisions.

Project checks
--------------

Every check below ran in ``make signoff`` at 623d31e:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - four-state reset, RTL, base and ECO
     - RESET KNOWN PASS (693 cycles, 24 cells out)
   * - four-state reset, final netlists, base and ECO
     - RESET KNOWN PASS
   * - grant-to-write latency, base and ECO
     - LATENCY PASS, 8 cycles from the grant register on all 32 rows
   * - utilization and SLVT share, final databases
     - top 1,629 of 18,887 cells SLVT (8.62%), ECO 1,913 of 19,164 (9.98%), partitions 0; overall 1.32% and 1.55%
   * - flat timing, base and ECO
     - FLAT TIMING PASS (above)
   * - IR split, base and ECO
     - fails on VSS at the crossbar's feed vias (above)
   * - ``make ir-nodes``
     - every partition's current and node voltage rebuilt within 2.5 uV
   * - feed points
     - equal to the committed files
   * - floorplan checks
     - ingress 10, crossbar 9, top 10 items passed
   * - scan flush
     - ingress 4 of 4 chains (919 shifts), crossbar 4 of 4 (744 and 745), top 24 of 24 (835, 835, 836 and 47 for the top's own), ECO 24 of 24 (838, 840, 836 and 47)

Release runs
------------

``signoff run --release`` on C1's build from the working checkout at commit
8a5f49d, where ``lock`` compares the committed limits with their source::

    SIGNOFF PASS ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crossbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL eider_xbar-base (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL eider_xbar-eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

A release admits no open item, so the tool row fails the top's release in
both revisions. ``make handoff`` on the same build took 35 min 57 s, and
every check in it passed (runs/handoff/c1-base.rst, c1-eco.rst).

Not run or not judged
---------------------

* Sign-off's DRC deck ran on a sample of windows at each level (36 of 110
  at the ingress, 36 of 160 at the crossbar, 164 of 816 at the top), and
  markers in the rules that stock blocks break (62,177 at the top) are not
  judged.
* ``lock`` is not applicable in a fresh clone.
* The views of the SRAM macros are typical only, so paths through them and
  the macros' power are estimates.

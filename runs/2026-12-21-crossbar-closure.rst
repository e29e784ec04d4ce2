Crossbar slew, hold and port buffers before routing
===================================================

Run F2's crossbar was routed clean but left sign-off open on three rows:
slew over the kit's 320 ps at 212 pins at SS (worst 407.9 ps), hold -13.2 ps
at FF at ``scan_in[1]``, and 10 ports that meet logic with no buffer. Flat
timing over all levels (run T4) added -1.4 ps of hold at FF at three
endpoints inside it. A repair after routing had been tried and taken out
(runs/2026-12-20-top-signoff.rst), so run F3 repairs before routing, in a
global-route stage of the crossbar's own (flow/crossbar/grt.tcl, commit
c3520b5).

Causes
------

Slew. F2's routed and extracted crossbar was compared with its own global
route, pin by pin, at SS. Of the 214 pins at 320 ps or over after
extraction, the median read 1.28 times the global route's estimate and the
worst 1.75 times. On ``net4625`` (a BUFx5 driving seven OAI22 inputs 110 um
away) extraction gave 35.7 fF of wire against 28.7 estimated, and 114 ps of
wire delay against 49, so the slew at the far end was 353.9 ps against
187.7. The flow's repair had no margin, so every long input-bus net left
just under the limit at global route came out over it.

Hold at ``scan_in[1]``. The input budgets count from one register's clock
pin, chosen by ``at_mean_arrival`` nearest the mean arrival at both corners
at once. Sign-off loads one corner a session and chooses the register
nearest that corner's mean. In F2 the shared register arrived 15.0 ps after
the fast corner's mean, so the flow read the input's hold 15 ps better than
sign-off did (+1.6 ps against -13.2 ps).

Ports. The tree stage's port rule buffers a port whose net meets logic, but
``in_valid[0..7]`` reach only the input clock gates' enables and
``scan_out[1]`` and ``scan_out[2]`` share their net with the last flop's
functional loads.

Fix
---

The crossbar's global-route stage runs the steps of flow/grt.tcl with these
additions:

* A BUFx4 at every port that meets logic (13: ``in_valid[0..7]``,
  ``scan_out[0..3]``, ``test_mode``), with the changed nets routed again
  before repair. Without that reroute the repair judged the new nets by
  wire load and left ``port_buffer10220/A`` (``scan_out[3]``) at 424.8 ps.
* The inputs' minimum delays moved earlier by the shared register's lateness
  at the fast corner, for this stage's repairs only. In F3 the register
  chosen (``u_output0.u_plane0.valid_q``) arrives 1.6 ps after the fast mean.
* Slew repaired to 45% under the limit, which covers the worst ratio above,
  capacitance to 20% under, and a repeater on any wire over 80 um; two
  rounds of repair, each followed by legalisation and incremental global
  route.
* Hold margin 20 ps in place of 10, in the tree stage and here.

Each addition was judged at global route, from the tree stage of the same
commit:

=============================  ========  ========  ========  ========  =====
global route, flow's reading   setup SS  hold FF   slew      buffers   util.
=============================  ========  ========  ========  ========  =====
F2 (no margin, hold 10 ps)     +12.4     +10.0     13 pins   33        51.6%
margin 40%, one round          +12.1     +19.9     1 pin     581       53.1%
margin 45%, one round          +9.2      +19.9     16 pins   919       53.4%
two rounds                     +9.2      +20.1     1 pin     984       53.4%
two rounds, 80 um wire (F3)    +0.4      +20.1     none      1,515     53.9%
=============================  ========  ========  ========  ========  =====

Slew pins are those over 320 ps on the global route's estimate, after the
stage's last incremental route; buffers are those that repair_design
inserted. The tree stage inserted 2,132 hold buffers at 20 ps (737 at 10).
F3's worst setup path at global route is ``sel_strobe`` to
``select_valid_q[2]``, F2's worst at sign-off too, now through a hold
buffer (HB4xp67, 107 ps) that the 20 ps hold margin put on the input's
short path.

Run F3
------

``make gds-crossbar abstract-crossbar`` at commit c3520b5 from F2's placed
database (the tree stage onwards, since the hold margin changed). The
detailed route on 8 threads left no violation after ten passes (13,341,
4,365, 3,743, 626, 144, 75, 68, 10, 10, 0) in 1 h 35 min (9 h 48 min of CPU,
11.5 GB at most), with 290,523 um of wire. F2 took 2 h 58 min at 4 threads.
The final stage, on extracted parasitics::

    setup wns slow -2.3 ps
    hold wns slow 48.3 ps
    hold wns fast 14.4 ps
    max slew violators 0
    max capacitance violators 0
    utilization 53.9% (cells, taps and macros over the core)

The flow's worst setup path is the one above, ``sel_strobe`` to
``select_valid_q[2]`` (-2.3 ps with the flow's two corners in one session).

Sign-off of F3 (``signoff run signoff/crossbar.toml -j 4 --record`` at
commit c3520b5, with the crossbar's two rows taken off the pending list,
24 min)::

    SIGNOFF PASS crossbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run with the rows still listed failed only on them (``nothing
fails under the pending row crossbar:electrical``, and the same for
``crossbar:slack``) and was stopped.

=========================  =======================  ==========================
figure (sign-off)          F2                       F3
=========================  =======================  ==========================
setup, func, SS            +25.4 ps                 +1.1 ps (``sel_strobe`` to
                                                    ``select_valid_q[2]``)
hold, SS / TT / FF         +6.1 / -4.1 / -13.2 ps   +48.3 / +29.8 / +15.6 ps
slew over 320 ps, SS       212 pins (407.9 ps)      none (worst 254.8 ps)
ports without a buffer     10                       0
port skew, SS              45.3 ps                  42.0 ps (at most 55.6)
clock slew, TT             -                        50.0 ps (at most 60)
IR drop VDD / VSS          1.27% / 0.83%            1.27% / 0.83%
power, TT, workload        141.8 mW                 142.7 mW
cell area                  3,055.0 um²              3,387.9 um²
wire                       -                        290,523 um
=========================  =======================  ==========================

Setup at SS is the one thin figure. The worst path crosses the hold
buffer named above, which the 20 ps hold margin put on the short path from
``sel_strobe``. The mutants item passed at 28 of 30 (bar 85%), with the
same two survivors as F2 (``rtl/xbar_egress.sv`` lines 69 and 96), which
still want a better test.

Top on F3's views
-----------------

Run T5 (``make gds-eider_xbar`` at commit c3520b5, from the floorplan since
the views changed; 53 min to the GDS, the detailed route on 8 threads in
26 min 19 s with 5,467, 549, 261, 5 and 0 violations) came out with setup
+33.4 ps but hold at FF short at two endpoints. Sign-off's slack and clocks
checks on it (``--only``)::

    fail hold/func/FF: -0.002151 ns (at least 0), spine_req_bitmap_q[3]$_DFF_P_/QN to u_allocator.request_bitmap[3]$_DFF_P_/D; 2 of 6912 endpoints miss, by 0.003289 ns in all
    fail slew/func/TT: 74.36 ps (at most 60), u_event_counters.count_q[868]$_SDFF_PP0_/CLK; 1 of 2553 pins over

The global route had read hold at +10.0 ps at FF, the stage's margin. The
capture register's leaf buffer (``clkbuf_leaf_103_clk_regs``) drives its
sinks in 69.2 ps at FF, about 50 ps more than its neighbours, so after
extraction that path lost 12 ps. The clock slew is one register that the
tree left 111 um from the repeater that drives it alone (``wire1276``,
15.5 fF of wire). Two other registers stood more than 60 um from their
clock driver.

The top's global-route stage (flow/eider_xbar/grt.tcl, commit 8d94fed)
now gives every register clocked from more than 60 um away a tree buffer
halfway along (three in T6), and repairs hold to 30 ps there; the tree
stage keeps 10 ps. At global route T6 reads hold +28.7 ps at FF and setup
+14.2 ps, with 2,095 hold buffers (182 at 10 ps) and 72.8% of the core.

Run T6 (``make LEVEL=eider_xbar -o partition-views -o partition-gds gds``
at commit 8d94fed from T5's tree stage, whose inputs had not changed; the
detailed route on 8 threads took 43 min 21 s, with a tail of 44 passes at
one to three violations, ending at 0). The final stage::

    setup wns slow 33.2 ps
    hold wns slow 39.2 ps
    hold wns fast -0.3 ps
    max slew violators 0
    max capacitance violators 0
    utilization 72.8% (cells, taps and macros over the core)

Sign-off of T6 (``signoff run signoff/eider_xbar.toml -j 8 --record`` at
commit 7e4f2ad), slack::

    fail hold/func/FF: -0.000313 ns (at least 0), spine_req_output_q[2]$_DFF_P_/QN to u_allocator.request_output[2]$_DFF_P_/D; 1 of 6912 endpoints miss, by 0.000313 ns in all

The verdict line (2,343 s of the 45 min were drc)::

    SIGNOFF FAIL eider_xbar-base (not signed off): 26 passed; failed: slack, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed only on the pending list of that commit, which still held
the row for the crossbar's open run (``nothing fails under the pending row
eider_xbar:levels``); both partitions' reports now say PASS. The list now
holds the hold miss instead, so a run on it reads SIGNOFF OPEN unless
something else moves; that run has not been made. Other figures: setup
+33.2 / +77.2 / +101.3 ps SS/TT/FF in func, hold +39.2 / +20.1 ps SS/TT,
power 240.8 mW at TT, port skew 25.8 ps on ``clk``, clock slew 34.4 ps at
TT, 0 router and 0 judged DRC violations (58,856 stock markers), the ir
tool row at 42.1 mV (6.01%) and 39.1 mV (5.58%) at the crossbar's node.
The clock slew passes now (``clocks`` 16 of 16). The hold miss is another
spine-to-allocator path: its capture leaf ``clkbuf_leaf_102_clk_regs`` is
reached from ``clkbuf_3_4_0_clk_regs``, which drives 17 leaves (67.8 fF),
through a stage of 72.1 ps at FF, so the capture clock arrives 83 ps after
the launch (0.274 against 0.191 ns). The global route read this path with
its 30 ps margin, so extraction of that branch of the tree moved it by
about 30 ps. The 30 ps margin traded T5's two misses for this one, at the
cost of 1,913 more hold buffers. The next step is at the tree, not at the
margin: that top-level branch split so that no leaf sits behind a long
wire, or hold repaired on extracted parasitics after routing.

Flat timing over all levels' final netlists and SPEF (``make flat-timing``
on F2, F3 and T6)::

    func   SS           33.208        0.000       26.526        0.000
    func   FF                -            -       -0.313       -0.313
    shift  SS          133.409        0.000       26.526        0.000
    shift  FF                -            -       -0.313       -0.313

The three endpoints inside the crossbar that T4's flat timing missed by up
to 1.4 ps now pass; the one miss is the top's path above.

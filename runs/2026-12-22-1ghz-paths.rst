Worst paths at 1.0 GHz, trial G1
================================

Two readings were taken before any level was built for the 1.0 GHz grade.
Run C1's routed levels (release 1.0, built to 900 MHz) were timed under the
1.0 GHz constraints (``constraints/LEVEL_1ghz.sdc``) in OpenSTA at SS, each
level alone by ``scripts/level_paths.tcl`` and the slice flat by ``make
flat-timing-1ghz``. Trial G1 then placed each level to the 1.0 GHz
constraints from C1's netlists (commits 8f5a041 to 6b692a0), and
``scripts/stage_paths.tcl`` read its databases with global-route
parasitics. Each list holds the hundred worst setup endpoints of each path
group, and ``scripts/path_groups.py`` reduces them to groups by register
or port, with bit and copy indices folded.

Run C1 under the 1.0 GHz constraints
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 10 32

   * - Level
     - Group (startpoint to endpoint)
     - Ends
     - Worst (ps)
     - Cause
   * - top
     - ``s_axi_wvalid`` to ``s_axi_wready``, ``s_axi_awready``
     - 2
     - -182.6
     - combinational from an AXI4-Lite input to an output, 1,000 ps in and
       1,000 ps out of a 2,000 ps ``aclk``
   * - top
     - ``s_axi_araddr`` to ``rdata_q``
     - 32
     - -143.8
     - read address into the 32 event counters' read mux; on C1 a chain of
       eight load buffers and a 103 ps hold buffer at the port, never pushed
       at 900 MHz
   * - top
     - allocator ``hit0`` to ``selection_input``, ``sel_input``, ``pointer``
     - 88
     - +62.2
     - the allocator step
   * - ECO
     - allocator ``hit0``, ``hit1`` to ``occupancy``, ``pointer``,
       ``selection_input``, ``count``, ``residual``
     - 99
     - -107.4
     - the ECO's gates in front of both arbiters (about 240 ps)
   * - crossbar
     - ``sel_strobe`` to ``select_valid_q``
     - 11
     - -41.9
     - spine input under the partition's 40% share (600 ps outside)
   * - crossbar
     - ``in_data`` to ``data_q``
     - 78
     - +19.7
     - ingress cells under the 40% share
   * - ingress
     - ``rst_n`` to ``rx_credit``
     - 2
     - -31.8
     - raw reset gate on the output, 750 ps less the 550 ps output budget
   * - ingress
     - ``dequeue_q`` to ``next_q``
     - 98
     - +12.5
     - queue link update
   * - flat
     - the AXI4-Lite groups above
     - 34
     - -182.6
     - as at the top
   * - flat
     - ingress ``dequeue_q`` to ``next_q``
     - 100
     - +6.5
     - as in the ingress alone, 6 ps worse flat

Flat timing of C1 under the 1.0 GHz constraints held the worst hundred
``clk`` endpoints inside the ingress copies, so every flat path through the
crossbar's selection inputs had more than 6.5 ps. The crossbar's own -41.9 ps
comes from the share that its constraints give the spine, not from the path.

Trial G1
--------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Level and stage
     - Setup (ps)
     - Hold FF (ps)
     - Worst group
   * - ingress, global route
     - +1.5
     - +10.0
     - ``rst_n`` to ``rx_credit``; ``dequeue_q`` to ``next_q`` +23.8 (71 ends)
   * - crossbar, global route (60% share on every south input)
     - -1.0
     - -10.6
     - ``sel_input`` to ``select_input_q`` through three hold buffers
       (333 ps at SS); hold of ``sel_strobe`` at ``beat_q``, ``last_q``
   * - crossbar, global route (400 ps outside on the selections)
     - -2.2
     - +20.0
     - ``in_data`` to ``data_q`` through three hold buffers (342 ps at SS)
   * - crossbar, global route (400 ps outside on every south input)
     - +92.6
     - +20.0
     - ``sel_strobe`` to ``select_valid_q``
   * - top on C1's views, old AXI4-Lite slave, clock tree
     - -159.6
     - -0.6
     - ``s_axi_wvalid`` to the write readies, alone below +27 ps
   * - top on C1's views, new AXI4-Lite slave, clock tree
     - +78.2
     - +5.6
     -
   * - top on C1's views, new AXI4-Lite slave, global route
     - +29.7
     - +29.1
     - allocator ``slot_start`` to ``read_pointer``; ``s_axi_araddr`` to
       ``rdata_q`` +124.0

The crossbar's input registers are clocked up to 97 ps after the reference
register at FF, so each direct input needs about 90 ps of hold buffers at FF,
whose delay at SS is about 3.5 times as long. At 600 ps outside, setup left
no room for them. On the top of trial G1 the ingress cells and credits reach
the crossbar's pins at most 131 ps, and the spine's selections 174 ps, after
the mean clock at the crossbar's registers (270.5 ps inside it at SS), so
the 60% share was far more than the top uses. C1's routed crossbar under the
1.0 GHz constraints with 400 ps outside on every south input reads +107.3 ps
of setup and +15.6 ps of hold in sign-off's slack check.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Fix
   * - AXI4-Lite write readies
     - The readies follow registered state. AW and W are taken independently,
       and one taken ahead of the other is held, so the write lands at the
       edge that takes the later of the two. A master that presents both
       together sees the same cycles as before (commit 31fd51d, interface
       section AXI4-Lite, ``make axi-split``).
   * - AXI4-Lite read address
     - None. Placed to the 1.0 GHz period, the flow buffers the read address
       as a tree and the group reads +124.0 ps at global route.
   * - crossbar south inputs
     - 400 ps outside at either grade for ``in_*``, ``eg_credit`` and
       ``sel_*``, in the constraints and the port budgets (commits 4992214
       and 6b692a0). The outputs keep 60% of the period.
   * - ingress reset gates
     - None. Placed to the 1.0 GHz period the group reads +1.5 ps at global
       route.
   * - ECO allocator step
     - The patch and the ECO script are restructured for speed (separate
       record).

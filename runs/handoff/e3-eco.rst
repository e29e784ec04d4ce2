Hand-off reports of run E3 (ECO revision)
=========================================

These lines are excerpts of the hand-off reports of the ECO revision,
written from the final databases of run E3 (commit ff51097) and its sign-off
run ``eider_xbar-eco``, with the ingress partition's run F2 and the
crossbar's run F3, by ``make pin-order`` and ``make handoff-reports`` at
commit f9709c6. The full reports are written to
``build/handoff-reports/eco/``. Slack, latency and skew are in ps.

Setup and hold (``timing.txt``). The sign-off view times the top on the
partitions' Liberty views, and the flat view times every level's final
netlist and SPEF in one session.

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup       0.06      0.00      7568       0      0.06      0.00  u_allocator.g_input[3].u_input.count[1][2]$_SDFFCE_PN0P_/D (u_allocator.g_input[0].u_input.hit0$_SDFF_PP0_/QN)
   func   SS     hold       31.78      0.00      7559       0     26.53      0.00  u_allocator.g_input[2].u_input.entry[3][4]$_DFFE_PP_/SI (u_allocator.g_input[2].u_input.entry[0][4]$_DFFE_PP_/QN)
   func   TT     setup      72.10      0.00      7568       0     72.10      0.00  s_axi_wready (s_axi_wvalid)
   func   TT     hold       16.40      0.00      7559       0     14.24      0.00  u_allocator.g_input[2].u_input.entry[3][4]$_DFFE_PP_/SI (u_allocator.g_input[2].u_input.entry[0][4]$_DFFE_PP_/QN)
   func   FF     setup      96.54      0.00      7568       0     96.54      0.00  s_axi_wready (s_axi_wvalid)
   func   FF     hold        8.36      0.00      7559       0      3.34      0.00  u_allocator.g_input[2].u_input.entry[3][4]$_DFFE_PP_/SI (u_allocator.g_input[2].u_input.entry[0][4]$_DFFE_PP_/QN)
   shift  SS     setup     189.97      0.00      7566       0    150.28      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       31.78      0.00      7559       0     26.53      0.00  u_allocator.g_input[2].u_input.entry[3][4]$_DFFE_PP_/SI (u_allocator.g_input[2].u_input.entry[0][4]$_DFFE_PP_/QN)
   shift  TT     setup     300.22      0.00      7566       0    269.02      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       16.40      0.00      7559       0     14.24      0.00  u_allocator.g_input[2].u_input.entry[3][4]$_DFFE_PP_/SI (u_allocator.g_input[2].u_input.entry[0][4]$_DFFE_PP_/QN)
   shift  FF     setup     362.62      0.00      7566       0    337.70      0.00  rx_credit[7] (rst_n)
   shift  FF     hold        8.36      0.00      7559       0      3.34      0.00  u_allocator.g_input[2].u_input.entry[3][4]$_DFFE_PP_/SI (u_allocator.g_input[2].u_input.entry[0][4]$_DFFE_PP_/QN)

The worst setup paths at SS and hold paths at FF in functional mode, flat
(``paths/func_SS_setup.rpt``, ``paths/func_FF_hold.rpt``), first lines of
ten.

::

   setup, eco, mode func, corner SS, ps
   worst slack 0.06, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1         0.06  u_allocator.g_input[0].u_input.hit0$_SDFF_PP0_/QN            u_allocator.g_input[3].u_input.count[1][2]$_SDFFCE_PN0P_/D
   2         6.86  u_allocator.g_input[0].u_input.hit0$_SDFF_PP0_/QN            u_allocator.g_input[7].u_input.fill[0]$_SDFF_PP0_/D
   3         8.63  u_allocator.g_input[6].u_input.hit0$_SDFF_PP0_/QN            u_allocator.g_input[2].u_input.unicast0$_SDFF_PP0_/D

::

   hold, eco, mode func, corner FF, ps
   worst slack 3.34, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1         3.34  u_ingress3/g_port[0].u_port.u_buffer.sram_enable_q$_SDFF_PP0_/QN u_ingress3/g_port[0].u_port.u_buffer.u_sram.u_ram/ce_in
   2         4.76  u_ingress3/g_port[1].u_port.u_buffer.sram_address_q[0]$_DFFE_PP_/QN u_ingress3/g_port[1].u_port.u_buffer.u_sram.u_ram/addr_in[0]

Clock insertion delay and skew (``clocks.txt``), at the top's registers in
the sign-off view and at every register of every level in the flat view.

::

   mode   corner clock  sinks      min     mean      max     skew   flat min flat max flat skew setup skew hold skew
   func   SS     aclk      47   415.86   417.95   419.54     3.68     387.15   448.80     61.64      41.47   -127.02
   func   SS     clk     2514   328.08   364.47   416.69    88.61     270.10   492.97    222.87     212.43   -207.25
   func   FF     aclk      47   254.58   255.98   257.36     2.78     238.12   274.17     36.05      39.39    -77.22
   func   FF     clk     2514   202.69   232.68   275.97    73.27     165.91   343.99    178.08     172.43   -164.81

Slew and capacitance (``electrical.txt``).

::

   mode   corner check       worst pin                       value    limit    slack  over
   func   SS     slew        place888/A                     313.24   320.00     6.76     0  ps
   func   SS     capacitance _16678_/Y                       14.97    23.04     8.07     0  fF
   func   FF     slew        place940/A                     302.67   320.00    17.33     0  ps
   func   FF     capacitance _16678_/Y                       15.62    23.04     7.42     0  fF

Static IR drop per rail and level (``ir.txt``), with the bound through the
top and the crossbar.

::

   level      rail  worst mV  worst % average mV  at
   eider_xbar VDD       2.85    0.407      0.107  clkbuf_3_4_0_clk_regs (214.866, 108.810)
   eider_xbar VSS       2.65    0.378      0.104  clkbuf_3_7_0_clk_regs (271.944, 107.460)
   ingress    VDD       5.39    0.769      0.288  clkbuf_macros_leaf_0 (18.414, 90.450)
   ingress    VSS       4.53    0.646      0.281  clkbuf_macros_leaf_0 (18.414, 90.720)
   crossbar   VDD       8.86    1.266      0.634  clkbuf_macros_leaf_2 (50.436, 45.630)
   crossbar   VSS       5.78    0.825      0.641  FILLER_168_4887 (264.060, 45.900)
   Bound of the drop through two levels (top's own worst plus the partition's worst):
     crossbar VDD: 11.71 mV, 1.673% of 0.7 V
     crossbar VSS: 8.43 mV, 1.204% of 0.7 V

Power at the sustained workload, TT (``power.txt``).

::

   power_mw                       240.792
     top's own cells, 19430 instances without fill and tap cells: 6.597 mW
     ingress, 4 x 22.873 mW: 91.491 mW
     crossbar, 1 x 142.703 mW: 142.703 mW
     sum 240.792 mW, sign-off total 240.792 mW

Pin-order view (``pins.csv``), its first rows and the rows of group 3 at
positions 136 and 137. The check passed on both revisions' tables, and the
two tables are equal in every row but the first.

::

   # generated by scripts/pin_table.tcl from eider_xbar_eco/7_final.odb
   edge,pin,group,position,x_um,y_um,layer,width_um
   south,rx_data[0],0,0,6.732,0.096,M5,0.024
   south,tx_data[448],0,1,7.116,0.096,M5,0.024
   south,rx_valid[3],3,136,233.292,0.096,M5,0.024
   south,tx_valid[4],3,137,233.676,0.096,M5,0.024

The top's own drop is the reading at its own cells. The sign-off's ir check of
the top reads 6.01% (VDD) and 5.58% (VSS) at the single node that carries the
crossbar's current, the tool row listed in ``ir.txt`` and in signoff/pending,
so that check stays open. Fanout is not reported, because neither the
Liberty views nor the constraints limit it.

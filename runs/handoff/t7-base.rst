Hand-off reports of run T7 (base revision)
==========================================

These lines are excerpts of the hand-off reports of the base revision,
written from the final databases of run T7 (commit 38b8bec) and its sign-off
run ``eider_xbar-base``, with the ingress partition's run F2 and the
crossbar's run F3, by ``make pin-order`` and ``make handoff-reports`` at
commit f9709c6. The full reports are written to
``build/handoff-reports/base/``. Slack, latency and skew are in ps.

Setup and hold (``timing.txt``). The sign-off view times the top on the
partitions' Liberty views, and the flat view times every level's final
netlist and SPEF in one session.

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup      33.21      0.00      7552       0     33.21      0.00  s_axi_wready (s_axi_wvalid)
   func   SS     hold       39.22      0.00      7543       0     26.53      0.00  spine_req_bitmap_q[11]$_DFF_P_/D (u_ingress0/req_bitmap[11])
   func   TT     setup      77.21      0.00      7552       0     77.21      0.00  s_axi_wready (s_axi_wvalid)
   func   TT     hold       26.50      0.00      7543       0     14.24      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)
   func   FF     setup     101.28      0.00      7552       0    101.28      0.00  s_axi_wready (s_axi_wvalid)
   func   FF     hold        3.27      0.00      7543       0      2.82      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)
   shift  SS     setup     178.76      0.00      7550       0    133.41      0.00  rx_credit[7] (rst_n)
   shift  SS     hold       39.22      0.00      7543       0     26.53      0.00  spine_req_bitmap_q[11]$_DFF_P_/D (u_ingress0/req_bitmap[11])
   shift  TT     setup     290.01      0.00      7550       0    253.37      0.00  rx_credit[7] (rst_n)
   shift  TT     hold       26.50      0.00      7543       0     14.24      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)
   shift  FF     setup     353.03      0.00      7550       0    323.72      0.00  rx_credit[7] (rst_n)
   shift  FF     hold        3.27      0.00      7543       0      2.82      0.00  u_allocator.request_output[2]$_DFF_P_/D (spine_req_output_q[2]$_DFF_P_/QN)

The worst setup paths at SS and hold paths at FF in functional mode, flat
(``paths/func_SS_setup.rpt``, ``paths/func_FF_hold.rpt``), first lines of
ten.

::

   setup, base, mode func, corner SS, ps
   worst slack 33.21, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1        33.21  s_axi_wvalid                                                 s_axi_wready
   2        37.89  s_axi_wvalid                                                 s_axi_awready
   3       115.69  u_ingress3/g_port[0].u_port.u_queues.dequeue_q$_SDFF_PP0_/QN u_ingress3/g_port[0].u_port.u_queues.next_q[23][0]$_DFFE_PP_/D

::

   hold, base, mode func, corner FF, ps
   worst slack 2.82, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1         2.82  u_ingress3/g_port[0].u_port.u_buffer.sram_enable_q$_SDFF_PP0_/QN u_ingress3/g_port[0].u_port.u_buffer.u_sram.u_ram/ce_in
   2         3.27  spine_req_output_q[2]$_DFF_P_/QN                             u_allocator.request_output[2]$_DFF_P_/D

Clock insertion delay and skew (``clocks.txt``), at the top's registers in
the sign-off view and at every register of every level in the flat view.

::

   mode   corner clock  sinks      min     mean      max     skew   flat min flat max flat skew setup skew hold skew
   func   SS     aclk      47   415.92   417.80   419.51     3.60     387.18   448.81     61.63      41.83   -127.64
   func   SS     clk     2506   330.86   366.09   417.21    86.35     270.20   494.16    223.96     212.61   -208.28
   func   FF     aclk      47   254.81   256.12   257.61     2.80     238.31   274.45     36.14      39.81    -78.11
   func   FF     clk     2506   204.47   234.84   272.74    68.27     166.56   345.00    178.44     172.21   -165.16

Slew and capacitance (``electrical.txt``).

::

   mode   corner check       worst pin                       value    limit    slack  over
   func   SS     slew        place888/A                     311.68   320.00     8.32     0  ps
   func   SS     capacitance _16678_/Y                       14.23    23.04     8.81     0  fF
   func   FF     slew        place940/A                     297.33   320.00    22.67     0  ps
   func   FF     capacitance _16678_/Y                       14.89    23.04     8.15     0  fF

Static IR drop per rail and level (``ir.txt``), with the bound through the
top and the crossbar.

::

   level      rail  worst mV  worst % average mV  at
   eider_xbar VDD       2.76    0.394      0.106  clkbuf_3_7_0_clk_regs (271.944, 107.730)
   eider_xbar VSS       2.47    0.352      0.104  FILLER_393_5036 (272.106, 107.460)
   ingress    VDD       5.39    0.769      0.288  clkbuf_macros_leaf_0 (18.414, 90.450)
   ingress    VSS       4.53    0.646      0.281  clkbuf_macros_leaf_0 (18.414, 90.720)
   crossbar   VDD       8.86    1.266      0.634  clkbuf_macros_leaf_2 (50.436, 45.630)
   crossbar   VSS       5.78    0.825      0.641  FILLER_168_4887 (264.060, 45.900)
   Bound of the drop through two levels (top's own worst plus the partition's worst):
     crossbar VDD: 11.62 mV, 1.660% of 0.7 V
     crossbar VSS: 8.24 mV, 1.177% of 0.7 V

Power at the sustained workload, TT (``power.txt``).

::

   power_mw                       240.754
     top's own cells, 19153 instances without fill and tap cells: 6.560 mW
     ingress, 4 x 22.873 mW: 91.491 mW
     crossbar, 1 x 142.703 mW: 142.703 mW
     sum 240.754 mW, sign-off total 240.754 mW

Pin-order view (``pins.csv``), its first rows and the rows of group 3 at
positions 136 and 137. The check passed on both revisions' tables, and the
two tables are equal in every row but the first.

::

   # generated by scripts/pin_table.tcl from eider_xbar/7_final.odb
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

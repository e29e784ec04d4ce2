Hand-off reports of run C1 (base revision)
==========================================

These lines are excerpts of the hand-off reports of the base revision,
written from the final databases of run C1 and its sign-off run
``eider_xbar-base``, with the partitions' runs of C1, by ``make handoff`` at
commit 623d31e, the commit of C1's stages.
The full reports are in ``build/handoff-reports/base/``. Slack, latency
and skew are in ps.

Setup and hold (``timing.txt``). The sign-off view times the top on the
partitions' Liberty views, and the flat view times every level's final
netlist and SPEF in one session.

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup      39.43      0.00      7552       0     39.43      0.00  s_axi_wready (s_axi_wvalid)
   func   SS     hold       43.12      0.00      7543       0     26.53      0.00  u_allocator.mask1[5]$_SDFF_PN1_/SI (scan_in[21])
   func   TT     setup      81.28      0.00      7552       0     81.28      0.00  s_axi_wready (s_axi_wvalid)
   func   TT     hold       30.40      0.00      7543       0     14.24      0.00  spine_req_bitmap_q[60]$_DFF_P_/D (u_ingress3/req_bitmap[12])
   func   FF     setup     104.26      0.00      7552       0    104.26      0.00  s_axi_wready (s_axi_wvalid)
   func   FF     hold       17.88      0.00      7543       0      4.31      0.00  u_allocator.request_output[3]$_DFF_P_/D (spine_req_output_q[3]$_DFF_P_/QN)
   shift  SS     setup     158.70      0.00      7550       0    143.42      0.00  rx_credit[1] (rst_n)
   shift  SS     hold       43.12      0.00      7543       0     26.53      0.00  u_allocator.mask1[5]$_SDFF_PN1_/SI (scan_in[21])
   shift  TT     setup     267.16      0.00      7550       0    255.66      0.00  rx_credit[1] (rst_n)
   shift  TT     hold       30.40      0.00      7543       0     14.24      0.00  spine_req_bitmap_q[60]$_DFF_P_/D (u_ingress3/req_bitmap[12])
   shift  FF     setup     330.51      0.00      7550       0    321.86      0.00  rx_credit[1] (rst_n)
   shift  FF     hold       17.88      0.00      7543       0      4.31      0.00  u_allocator.request_output[3]$_DFF_P_/D (spine_req_output_q[3]$_DFF_P_/QN)

The worst setup paths at SS and hold paths at FF in functional mode, flat
(``paths/func_SS_setup.rpt``, ``paths/func_FF_hold.rpt``), first lines of
ten.

::

   setup, base, mode func, corner SS, ps
   worst slack 39.43, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1        39.43  s_axi_wvalid                                                 s_axi_wready
   2        44.02  s_axi_wvalid                                                 s_axi_awready
   3        78.21  s_axi_araddr[3]                                              u_axi_lite_slave.rdata_q[3]$_DFFE_PP_/D

::

   hold, base, mode func, corner FF, ps
   worst slack 4.31, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1         4.31  u_ingress3/g_port[0].u_port.u_buffer.sram_enable_q$_SDFF_PP0_/QN u_ingress3/g_port[0].u_port.u_buffer.u_sram.u_ram/ce_in
   2         5.73  u_ingress3/g_port[1].u_port.u_buffer.sram_address_q[0]$_DFFE_PP_/QN u_ingress3/g_port[1].u_port.u_buffer.u_sram.u_ram/addr_in[0]
   3         5.96  u_ingress3/g_port[0].u_port.u_buffer.sram_address_q[7]$_DFFE_PP_/QN u_ingress3/g_port[0].u_port.u_buffer.u_sram.u_ram/addr_in[7]

Clock insertion delay and skew (``clocks.txt``), at the top's registers in
the sign-off view and at every register of every level in the flat view.

::

   mode   corner clock  sinks      min     mean      max     skew   flat min flat max flat skew setup skew hold skew
   func   SS     aclk      47   401.59   402.68   403.73     2.14     373.86   431.95     58.09      40.33   -122.87
   func   SS     clk     2506   328.63   355.89   390.71    62.08     269.37   492.45    223.07     212.05   -207.51
   func   FF     aclk      47   245.79   246.83   247.85     2.06     229.88   264.05     34.18      38.78    -74.90
   func   FF     clk     2506   203.63   226.32   264.36    60.73     166.03   342.41    176.38     170.86   -163.16

Slew and capacitance (``electrical.txt``).

::

   mode   corner check       worst pin                       value    limit    slack  over
   func   SS     slew        spine_req_bitmap_q[51]$_DFF_P_/D   307.03   320.00    12.97     0  ps
   func   SS     capacitance _16678_/Y                       13.38    23.04     9.66     0  fF
   func   FF     slew        _14927_/A                      236.05   320.00    83.95     0  ps
   func   FF     capacitance _17441_/Y                       14.12    23.04     8.92     0  fF

Static IR drop per rail and level (``ir.txt``), with the bound through the
top and each partition.

::

   level      rail  worst mV  worst % average mV  at
   eider_xbar VDD       2.74    0.391      0.086  FILLER_356_4486 (242.406, 97.470)
                       30.49    4.356             u_crossbar, the single node that carries the partition's current (tool row)
                        1.73    0.247             u_ingress0, the single node that carries the partition's current (tool row)
   eider_xbar VSS       3.19    0.456      0.084  FILLER_356_4474 (241.731, 97.200)
                       14.70    2.101             u_crossbar, the single node that carries the partition's current (tool row)
                        1.89    0.270             u_ingress0, the single node that carries the partition's current (tool row)
   ingress    VDD       5.30    0.757      0.234  clkbuf_macros_leaf_0 (18.414, 90.450)
   ingress    VSS       4.45    0.635      0.241  clkbuf_macros_leaf_0 (18.414, 90.720)
   crossbar   VDD       8.78    1.254      0.486  clkbuf_macros_leaf_2 (50.436, 45.630)
   crossbar   VSS       5.76    0.822      0.491  FILLER_168_4887 (264.060, 45.900)
   Bound of the drop through two levels (top's own worst plus the partition's worst):
     ingress VDD: 8.04 mV, 1.149% of 0.7 V
     ingress VSS: 7.64 mV, 1.091% of 0.7 V
     crossbar VDD: 11.52 mV, 1.645% of 0.7 V
     crossbar VSS: 8.95 mV, 1.278% of 0.7 V

Power at the sustained workload, TT (``power.txt``).

::

   power_mw                       240.666
     top's own cells, 19009 instances without fill and tap cells: 6.472 mW
     ingress, 4 x 22.873 mW: 91.491 mW
     crossbar, 1 x 142.703 mW: 142.703 mW
     sum 240.666 mW, sign-off total 240.666 mW

Pin-order view (``pins.csv``), its first rows. The check passed on both
revisions' tables (1,136 south pins in the neighbour's order), and the two
tables are equal in every row but the first.

::

   # generated by scripts/pin_table.tcl from eider_xbar/7_final.odb
   edge,pin,group,position,x_um,y_um,layer,width_um
   south,rx_data[0],0,0,6.732,0.096,M5,0.024
   south,tx_data[448],0,1,7.116,0.096,M5,0.024

The top's own drop is the reading at its own cells. Sign-off's ir check of
the top reads 4.36% (VDD) and 2.10% (VSS) at the single node that carries the
crossbar's current, the tool row listed in ``ir.txt`` and in signoff/pending,
so that check stays open. Fanout is not reported, because neither the
Liberty views nor the constraints limit it.

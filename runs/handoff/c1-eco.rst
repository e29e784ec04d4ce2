Hand-off reports of run C1 (ECO revision)
=========================================

These lines are excerpts of the hand-off reports of the ECO revision,
written from the final databases of run C1 and its sign-off run
``eider_xbar-eco``, with the partitions' runs of C1, by ``make handoff`` at
commit 623d31e, the commit of C1's stages.
The full reports are in ``build/handoff-reports/eco/``. Slack, latency
and skew are in ps.

Setup and hold (``timing.txt``). The sign-off view times the top on the
partitions' Liberty views, and the flat view times every level's final
netlist and SPEF in one session.

::

   mode   corner check        wns       tns endpoints failing  flat wns  flat tns  worst endpoint (from)
   func   SS     setup       3.55      0.00      7568       0      3.55      0.00  u_allocator.occupancy[0][6]$_DFFE_PP_/D (u_allocator.g_input[5].u_input.hit0$_SDFF_PP0_/QN)
   func   SS     hold       41.60      0.00      7559       0     26.53      0.00  u_allocator.mask1[5]$_SDFF_PN1_/SI (scan_in[21])
   func   TT     setup      80.94      0.00      7568       0     80.94      0.00  s_axi_wready (s_axi_wvalid)
   func   TT     hold       26.60      0.00      7559       0     14.24      0.00  spine_req_mcast_q[7]$_DFF_P_/D (u_ingress3/req_mcast[1])
   func   FF     setup     104.00      0.00      7568       0    104.00      0.00  s_axi_wready (s_axi_wvalid)
   func   FF     hold       10.90      0.00      7559       0      5.49      0.00  u_allocator.request_bitmap[7]$_DFF_P_/D (spine_req_bitmap_q[7]$_DFF_P_/QN)
   shift  SS     setup     185.24      0.00      7566       0    173.82      0.00  rx_credit[1] (rst_n)
   shift  SS     hold       41.60      0.00      7559       0     26.53      0.00  u_allocator.mask1[5]$_SDFF_PN1_/SI (scan_in[21])
   shift  TT     setup     290.57      0.00      7566       0    282.18      0.00  rx_credit[1] (rst_n)
   shift  TT     hold       26.60      0.00      7559       0     14.24      0.00  spine_req_mcast_q[7]$_DFF_P_/D (u_ingress3/req_mcast[1])
   shift  FF     setup     351.65      0.00      7566       0    345.20      0.00  rx_credit[1] (rst_n)
   shift  FF     hold       10.90      0.00      7559       0      5.49      0.00  u_allocator.request_bitmap[7]$_DFF_P_/D (spine_req_bitmap_q[7]$_DFF_P_/QN)

The worst setup paths at SS and hold paths at FF in functional mode, flat
(``paths/func_SS_setup.rpt``, ``paths/func_FF_hold.rpt``), first lines of
ten.

::

   setup, eco, mode func, corner SS, ps
   worst slack 3.55, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1         3.55  u_allocator.g_input[5].u_input.hit0$_SDFF_PP0_/QN            u_allocator.occupancy[0][6]$_DFFE_PP_/D
   2         7.55  u_allocator.g_input[5].u_input.hit0$_SDFF_PP0_/QN            u_allocator.occupancy[0][7]$_DFFE_PP_/D
   3        10.62  u_allocator.g_input[1].u_input.hit1$_SDFF_PP0_/QN            u_allocator.pointer[0][37]$_SDFFCE_PN0P_/D

::

   hold, eco, mode func, corner FF, ps
   worst slack 5.49, tns 0.00, violating endpoints 0
   rank     slack  startpoint                                                   endpoint
   1         5.49  u_ingress3/g_port[0].u_port.u_buffer.sram_enable_q$_SDFF_PP0_/QN u_ingress3/g_port[0].u_port.u_buffer.u_sram.u_ram/ce_in
   2         6.02  u_ingress2/g_port[1].u_port.u_receive.held_q$_SDFFE_PP0P_/QN u_ingress2/g_port[1].u_port.u_receive.cell_entry_q[5]$_DFFE_PP_/SI
   3         6.02  u_ingress0/g_port[1].u_port.u_receive.held_q$_SDFFE_PP0P_/QN u_ingress0/g_port[1].u_port.u_receive.cell_entry_q[5]$_DFFE_PP_/SI

Clock insertion delay and skew (``clocks.txt``), at the top's registers in
the sign-off view and at every register of every level in the flat view.

::

   mode   corner clock  sinks      min     mean      max     skew   flat min flat max flat skew setup skew hold skew
   func   SS     aclk      47   401.75   402.83   404.03     2.28     374.07   432.09     58.02      40.61   -122.75
   func   SS     clk     2514   329.08   357.29   387.39    58.32     268.44   485.68    217.24     211.52   -201.57
   func   FF     aclk      47   245.61   246.71   247.87     2.26     229.73   263.94     34.21      38.89    -74.81
   func   FF     clk     2514   203.48   227.29   261.38    57.90     164.91   337.26    172.35     164.66   -159.06

Slew and capacitance (``electrical.txt``).

::

   mode   corner check       worst pin                       value    limit    slack  over
   func   SS     slew        eco_input6_drop0_kept/B        278.73   320.00    41.27     0  ps
   func   SS     capacitance _16678_/Y                       14.96    23.04     8.08     0  fF
   func   FF     slew        place917/A                     243.17   320.00    76.83     0  ps
   func   FF     capacitance _16678_/Y                       15.62    23.04     7.42     0  fF

Static IR drop per rail and level (``ir.txt``), with the bound through the
top and each partition.

::

   level      rail  worst mV  worst % average mV  at
   eider_xbar VDD       2.79    0.398      0.086  FILLER_356_4484 (242.298, 97.470)
                       30.49    4.356             u_crossbar, the single node that carries the partition's current (tool row)
                        1.73    0.247             u_ingress0, the single node that carries the partition's current (tool row)
   eider_xbar VSS       3.22    0.461      0.084  FILLER_355_4474 (241.758, 97.200)
                       14.70    2.101             u_crossbar, the single node that carries the partition's current (tool row)
                        1.89    0.270             u_ingress0, the single node that carries the partition's current (tool row)
   ingress    VDD       5.30    0.757      0.234  clkbuf_macros_leaf_0 (18.414, 90.450)
   ingress    VSS       4.45    0.635      0.241  clkbuf_macros_leaf_0 (18.414, 90.720)
   crossbar   VDD       8.78    1.254      0.486  clkbuf_macros_leaf_2 (50.436, 45.630)
   crossbar   VSS       5.76    0.822      0.491  FILLER_168_4887 (264.060, 45.900)
   Bound of the drop through two levels (top's own worst plus the partition's worst):
     ingress VDD: 8.09 mV, 1.155% of 0.7 V
     ingress VSS: 7.67 mV, 1.096% of 0.7 V
     crossbar VDD: 11.56 mV, 1.652% of 0.7 V
     crossbar VSS: 8.98 mV, 1.283% of 0.7 V

Power at the sustained workload, TT (``power.txt``).

::

   power_mw                       240.702
     top's own cells, 19286 instances without fill and tap cells: 6.508 mW
     ingress, 4 x 22.873 mW: 91.491 mW
     crossbar, 1 x 142.703 mW: 142.703 mW
     sum 240.702 mW, sign-off total 240.702 mW

Pin-order view (``pins.csv``), its first rows. The check passed on both
revisions' tables (1,136 south pins in the neighbour's order), and the two
tables are equal in every row but the first.

::

   # generated by scripts/pin_table.tcl from eider_xbar_eco/7_final.odb
   edge,pin,group,position,x_um,y_um,layer,width_um
   south,rx_data[0],0,0,6.732,0.096,M5,0.024
   south,tx_data[448],0,1,7.116,0.096,M5,0.024

The top's own drop is the reading at its own cells. Sign-off's ir check of
the top reads 4.36% (VDD) and 2.10% (VSS) at the single node that carries the
crossbar's current, the tool row listed in ``ir.txt`` and in signoff/pending,
so that check stays open. Fanout is not reported, because neither the
Liberty views nor the constraints limit it.

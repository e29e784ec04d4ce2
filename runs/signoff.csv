name,figure,value
crossbar,bench_port_gbps,57.606
crossbar,cell_area_um2,3205.98
crossbar,core_area_um2,14764.9
crossbar,die_area_um2,15114.7
crossbar,excepted_endpoints,896
crossbar,exceptions,4
crossbar,hold_slack_ns,0.007571
crossbar,max_delays_ns,0.85
crossbar,period_ns,1.111
crossbar,power_mw,142.233
crossbar,setup_slack_ns,0.150638
crossbar,synth_cells,15582
crossbar,timed_endpoints,15765
crossbar,wire_length_um,282755
crossbar_1ghz,bench_port_gbps,64
crossbar_1ghz,cell_area_um2,3205.98
crossbar_1ghz,core_area_um2,14764.9
crossbar_1ghz,die_area_um2,15114.7
crossbar_1ghz,excepted_endpoints,896
crossbar_1ghz,exceptions,4
crossbar_1ghz,hold_slack_ns,0.007571
crossbar_1ghz,max_delays_ns,0.75
crossbar_1ghz,period_ns,1
crossbar_1ghz,power_mw,152.462
crossbar_1ghz,setup_slack_ns,0.099006
crossbar_1ghz,synth_cells,15582
crossbar_1ghz,timed_endpoints,15765
crossbar_1ghz,wire_length_um,282755
eider_xbar-base,bench_port_gbps,57.606
eider_xbar-base,cell_area_um2,2449.02
eider_xbar-base,core_area_um2,78282.4
eider_xbar-base,die_area_um2,79868.5
eider_xbar-base,excepted_endpoints,4054
eider_xbar-base,exceptions,5
eider_xbar-base,hold_slack_ns,0.006072
eider_xbar-base,max_delays_ns,3.333
eider_xbar-base,period_ns,1.111
eider_xbar-base,power_mw,240.023
eider_xbar-base,setup_slack_ns,0.22161
eider_xbar-base,synth_cells,14030
eider_xbar-base,timed_endpoints,15248
eider_xbar-base,wire_length_um,169268
eider_xbar-eco,bench_port_gbps,57.606
eider_xbar-eco,cell_area_um2,2449.02
eider_xbar-eco,core_area_um2,78282.4
eider_xbar-eco,die_area_um2,79868.5
eider_xbar-eco,excepted_endpoints,4070
eider_xbar-eco,exceptions,5
eider_xbar-eco,hold_slack_ns,0.005889
eider_xbar-eco,max_delays_ns,3.333
eider_xbar-eco,period_ns,1.111
eider_xbar-eco,power_mw,240.007
eider_xbar-eco,setup_slack_ns,0.112713
eider_xbar-eco,synth_cells,14292
eider_xbar-eco,timed_endpoints,15264
eider_xbar-eco,wire_length_um,171733
eider_xbar-metal,bench_port_gbps,57.606
eider_xbar-metal,cell_area_um2,2449.02
eider_xbar-metal,core_area_um2,78282.4
eider_xbar-metal,die_area_um2,79868.5
eider_xbar-metal,excepted_endpoints,4070
eider_xbar-metal,exceptions,5
eider_xbar-metal,hold_slack_ns,0.005889
eider_xbar-metal,max_delays_ns,3.333
eider_xbar-metal,period_ns,1.111
eider_xbar-metal,power_mw,240.006
eider_xbar-metal,setup_slack_ns,0.089504
eider_xbar-metal,synth_cells,14292
eider_xbar-metal,timed_endpoints,15264
eider_xbar-metal,wire_length_um,171733
eider_xbar_1ghz-base,bench_port_gbps,64
eider_xbar_1ghz-base,cell_area_um2,2449.02
eider_xbar_1ghz-base,core_area_um2,78282.4
eider_xbar_1ghz-base,die_area_um2,79868.5
eider_xbar_1ghz-base,excepted_endpoints,4054
eider_xbar_1ghz-base,exceptions,5
eider_xbar_1ghz-base,hold_slack_ns,0.006072
eider_xbar_1ghz-base,max_delays_ns,3
eider_xbar_1ghz-base,period_ns,1
eider_xbar_1ghz-base,power_mw,255.654
eider_xbar_1ghz-base,setup_slack_ns,0.11061
eider_xbar_1ghz-base,synth_cells,14030
eider_xbar_1ghz-base,timed_endpoints,15248
eider_xbar_1ghz-base,wire_length_um,169268
eider_xbar_1ghz-eco,bench_port_gbps,64
eider_xbar_1ghz-eco,cell_area_um2,2449.02
eider_xbar_1ghz-eco,core_area_um2,78282.4
eider_xbar_1ghz-eco,die_area_um2,79868.5
eider_xbar_1ghz-eco,excepted_endpoints,4070
eider_xbar_1ghz-eco,exceptions,5
eider_xbar_1ghz-eco,hold_slack_ns,0.005889
eider_xbar_1ghz-eco,max_delays_ns,3
eider_xbar_1ghz-eco,period_ns,1
eider_xbar_1ghz-eco,power_mw,255.636
eider_xbar_1ghz-eco,setup_slack_ns,0.001713
eider_xbar_1ghz-eco,synth_cells,14292
eider_xbar_1ghz-eco,timed_endpoints,15264
eider_xbar_1ghz-eco,wire_length_um,171733
eider_xbar_1ghz-metal,bench_port_gbps,64
eider_xbar_1ghz-metal,cell_area_um2,2449.02
eider_xbar_1ghz-metal,core_area_um2,78282.4
eider_xbar_1ghz-metal,die_area_um2,79868.5
eider_xbar_1ghz-metal,excepted_endpoints,4070
eider_xbar_1ghz-metal,exceptions,5
eider_xbar_1ghz-metal,hold_slack_ns,0.005889
eider_xbar_1ghz-metal,max_delays_ns,3
eider_xbar_1ghz-metal,period_ns,1
eider_xbar_1ghz-metal,power_mw,255.636
eider_xbar_1ghz-metal,setup_slack_ns,-0.021496
eider_xbar_1ghz-metal,synth_cells,14292
eider_xbar_1ghz-metal,timed_endpoints,15264
eider_xbar_1ghz-metal,wire_length_um,171733
ingress,bench_port_gbps,57.606
ingress,cell_area_um2,2970.73
ingress,core_area_um2,9797.88
ingress,die_area_um2,9934.93
ingress,excepted_endpoints,1006
ingress,exceptions,4
ingress,hold_slack_ns,0.008071
ingress,max_delays_ns,0.85
ingress,period_ns,1.111
ingress,power_mw,22.8432
ingress,setup_slack_ns,0.092321
ingress,synth_cells,18663
ingress,timed_endpoints,15981
ingress,wire_length_um,109243
ingress_1ghz,bench_port_gbps,64
ingress_1ghz,cell_area_um2,2970.73
ingress_1ghz,core_area_um2,9797.88
ingress_1ghz,die_area_um2,9934.93
ingress_1ghz,excepted_endpoints,1006
ingress_1ghz,exceptions,4
ingress_1ghz,hold_slack_ns,0.008071
ingress_1ghz,max_delays_ns,0.75
ingress_1ghz,period_ns,1
ingress_1ghz,power_mw,24.0164
ingress_1ghz,setup_slack_ns,0.022295
ingress_1ghz,synth_cells,18663
ingress_1ghz,timed_endpoints,15981
ingress_1ghz,wire_length_um,109243

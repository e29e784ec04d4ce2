name,figure,value
crossbar,bench_port_gbps,57.606
crossbar,cell_area_um2,3387.94
crossbar,core_area_um2,14764.9
crossbar,die_area_um2,15114.7
crossbar,excepted_endpoints,896
crossbar,exceptions,4
crossbar,hold_slack_ns,0.01559
crossbar,max_delays_ns,0.85
crossbar,period_ns,1.111
crossbar,power_mw,142.703
crossbar,setup_slack_ns,0.001136
crossbar,synth_cells,15582
crossbar,timed_endpoints,15765
crossbar,wire_length_um,290523
eider_xbar-base,bench_port_gbps,57.606
eider_xbar-base,cell_area_um2,2564.01
eider_xbar-base,core_area_um2,78282.4
eider_xbar-base,die_area_um2,79868.5
eider_xbar-base,excepted_endpoints,3910
eider_xbar-base,exceptions,5
eider_xbar-base,hold_slack_ns,0.017878
eider_xbar-base,max_delays_ns,3.333
eider_xbar-base,period_ns,1.111
eider_xbar-base,power_mw,240.666
eider_xbar-base,setup_slack_ns,0.03943
eider_xbar-base,synth_cells,14693
eider_xbar-base,timed_endpoints,15102
eider_xbar-base,wire_length_um,177307
eider_xbar-eco,bench_port_gbps,57.606
eider_xbar-eco,cell_area_um2,2595.08
eider_xbar-eco,core_area_um2,78282.4
eider_xbar-eco,die_area_um2,79868.5
eider_xbar-eco,excepted_endpoints,3926
eider_xbar-eco,exceptions,5
eider_xbar-eco,hold_slack_ns,0.010901
eider_xbar-eco,max_delays_ns,3.333
eider_xbar-eco,period_ns,1.111
eider_xbar-eco,power_mw,240.702
eider_xbar-eco,setup_slack_ns,0.003551
eider_xbar-eco,synth_cells,14447
eider_xbar-eco,timed_endpoints,15134
eider_xbar-eco,wire_length_um,181720
ingress,bench_port_gbps,57.606
ingress,cell_area_um2,2973.42
ingress,core_area_um2,9797.88
ingress,die_area_um2,9934.93
ingress,excepted_endpoints,1006
ingress,exceptions,4
ingress,hold_slack_ns,0.006022
ingress,max_delays_ns,0.85
ingress,period_ns,1.111
ingress,power_mw,22.8728
ingress,setup_slack_ns,0.068154
ingress,synth_cells,18663
ingress,timed_endpoints,15981
ingress,wire_length_um,109849

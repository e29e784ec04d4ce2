# Units are ps and fF. The mode comes from SIGNOFF_MODE (func or shift) or
# from the Tcl variable mode. The flow sets mode to flow, which has the
# functional clocks with test_mode and scan_en left free, so that shift paths
# get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "eider_xbar.sdc: unknown mode $mode"
}

# clock period of the speed grade: 1111 ps for the 900 MHz grade unless a
# grade file (constraints/*_1ghz.sdc) has set clk_period before sourcing this
if {![info exists clk_period]} {
  set clk_period 1111
}
if {$clk_period ni {1111 1000}} {
  error "eider_xbar.sdc: no speed grade with a period of $clk_period ps"
}

# clk and aclk
# aclk is divided from the core clock outside the block, so both are declared
# with rising edges aligned and every path between them is timed as synchronous.
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name aclk -period 10000 [get_ports aclk]
} else {
  create_clock -name clk -period $clk_period [get_ports clk]
  create_clock -name aclk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports aclk]
}
set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk aclk}]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
if {$mode eq "func"} {
  # functional mode holds scan muxes, clock gate overrides and the reset bypasses off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$mode eq "shift"} {
  # shift mode runs the chains with clock gates open and the reset pins driving the flops
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# drivers and loads
# The neighbor drives each pin from a register or a port buffer close by, so
# a BUFx4 of the flop Vt drives the inputs and each output sees the neighbor's
# port buffer and a short wire, 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_bus [at_mean_arrival aclk]

# port interfaces, south edge
set rx_inputs [get_ports {rx_data[*] rx_par[*] rx_valid[*] rx_sop[*]}]
set_input_delay {*}$core -max 450 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs

set tx_outputs [get_ports {tx_data[*] tx_par[*] tx_valid[*] tx_sop[*]}]
set_output_delay {*}$core -max 450 $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs

set_input_delay {*}$core -max 500 [get_ports {tx_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {tx_credit[*]}]
set_output_delay {*}$core -max 500 [get_ports {rx_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {rx_credit[*]}]

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$register_bus -max 1000 $axi_inputs
set_input_delay {*}$register_bus -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$register_bus -max 1000 $axi_outputs
set_output_delay {*}$register_bus -min 0 $axi_outputs

# scan, west edge
# Chains 0 to 22 shift on clk and chain 23 on aclk. The tester strobes at
# 100 MHz, and 3 ns outside each end leave room for the wires across the die.
# In the other readings nothing samples the scan ports, and a token 100 ps
# keeps the chain ends timed without an exception.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
if {$mode eq "shift"} {
  set scan_budget 3000
} else {
  set scan_budget 100
}
set_input_delay {*}$core -max $scan_budget $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max $scan_budget $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$register_bus -max $scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$register_bus -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_bus -max $scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$register_bus -min 0 [get_ports {scan_out[23]}]

# resets
# rst_n and aresetn are asynchronous at the pins. Each reaches its
# synchronizers, their test-mode bypass and the outputs gated by the raw pin
# (tx_valid, tx_sop and rx_credit through the ingress partitions, the AXI4-Lite
# ready and valid outputs here) within one cycle of its own clock. For a gated
# output that cycle includes its output budget. At a partition the view's
# setup time on rst_n carries the partition's own share of the cycle. Hold is
# not checked, because neither pin is sampled by a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]


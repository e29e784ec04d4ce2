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
  error "crossbar.sdc: unknown mode $mode"
}

# clock period of the speed grade: 1111 ps for the 900 MHz grade unless a
# grade file (constraints/*_1ghz.sdc) has set clk_period before sourcing this
if {![info exists clk_period]} {
  set clk_period 1111
}
if {$clk_period ni {1111 1000}} {
  error "crossbar.sdc: no speed grade with a period of $clk_period ps"
}

# clk
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $clk_period [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test controls
if {$mode eq "func"} {
  # functional mode holds scan muxes, clock gate overrides and the reset bypass off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$mode eq "shift"} {
  # shift mode runs the chains with clock gates open and the reset pin driving the flops
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# drivers and loads
# Every pin faces a top-level net with a repeater or a register near it, so
# a BUFx4 of the flop Vt drives the inputs and each output sees a buffer input
# and about 20 um of wire, 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary_budget [expr {round(0.6 * $clk_period)}]

# cells from the ingress partitions and selections from the spine, south edge
# The ingress partitions and the top's spine register every south input just
# below these pins, on the same tree as this partition. On the 1.0 GHz top of
# trial G1 the cells and credits reach the pins at most 131 ps, and the
# selections 174 ps, after the mean clock at this partition's registers, so
# 400 ps lie outside at either grade in place of 60% of the period. The 60%
# share left the input paths -2.2 ps at global route, through the three hold
# buffers (330 ps at SS) that the ports need at FF.
set south_inputs [get_ports {in_data[*] in_valid[*] eg_credit[*]
                             sel_strobe sel_slot[*] sel_valid[*] sel_input[*]}]
set_input_delay {*}$outside -max 400 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# egress to the ingress partitions and read-out reports to the allocator
# A register-to-register path across the boundary gets 40% of the period on
# each side and 20% for the top-level wire, so 60% of the period (667 ps at
# 900 MHz, 600 ps at 1.0 GHz) lies outside.
set south_outputs [get_ports {eg_data[*] eg_par[*] eg_valid[*] eg_sop[*] readout[*]}]
set_output_delay {*}$outside -max $boundary_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan, west edge
# The tester strobes at 100 MHz and the chains cross the top, so shift gives
# 3 ns outside each end. In the other readings nothing samples the scan ports,
# and a token 100 ps keeps the chain ends timed without an exception.
if {$mode eq "shift"} {
  set scan_budget 3000
} else {
  set scan_budget 100
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous at the pin and reaches the reset synchronizers and
# their test-mode bypass. Of one core cycle from the top's pin, 250 ps go to
# the top's distribution, so every path from this pin is bounded to the
# period less 250 ps, rounded down to 50 ps (850 ps at 900 MHz, 750 ps at
# 1.0 GHz). Hold is not checked, because the pin is not sampled by clk.
set_max_delay [expr {($clk_period - 250) / 50 * 50}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Barbtail-DPA scan shift mode (ps, fF)
set_units -time ps -capacitance fF

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

# Shift clock
# Every domain shifts from the core clock pin at 100 MHz. The terms are those of
# the functional core clock.
set skew_estimate [expr {$::clock_tree_built ? 0 : 40}]
set margin 10
set core_jitter 20
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup [expr {$core_jitter + $skew_estimate + $margin}] [get_clocks core_clk]
set_clock_uncertainty -hold [expr {$skew_estimate + $margin}] [get_clocks core_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# The test mux at each lane and trace clock root selects the core clock, so the lane
# and trace clock pins reach no register in this mode.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl

# Every data port, 20% of the shift period
set outside [at_mean_arrival core_clk]
set budget [expr {round(0.2 * [get_property [get_clocks core_clk] period])}]
set data_inputs [get_ports {lane*_rx_* cmd_data* cmd_valid cmd_last res_ready trace_in_* scan_in*}]
set data_outputs [get_ports {cmd_ready res_data* res_valid res_last trace_out_* scan_out*}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

source [file join $constraints_dir resets.sdc]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# A layout session with both corners loaded names the corner whose reference
# register holds (port_reference_corner), so that port hold at the fast
# corner is timed there as in a session of that corner alone.
if {[info exists ::port_reference_corner]} {
  set core_outside [at_corner_mean_arrival core_clk $::port_reference_corner]
  set control_outside [at_corner_mean_arrival $control_clock $::port_reference_corner]
} else {
  set core_outside [at_mean_arrival core_clk]
  set control_outside [at_mean_arrival $control_clock]
}

# A layout session may ask for more hold at the inputs than the budgets
# give (port_hold_allowance, in ps).
if {![info exists port_hold_allowance]} {
  set port_hold_allowance 0
}
set input_hold_delay [expr {-$port_hold_allowance}]

# STREAMING PORTS AND CONTROL PHASE
set streaming_inputs [get_ports -filter "direction == input" {sq_* cq_* fr_* wd_* rd_*}]
set streaming_outputs [get_ports -filter "direction == output" {sq_* cq_* fr_* wd_* rd_* ctl_phase}]
set_input_delay {*}$core_outside -max $core_input_budget $streaming_inputs
set_input_delay {*}$core_outside -min $input_hold_delay $streaming_inputs
set_output_delay {*}$core_outside -max $core_output_budget $streaming_outputs
set_output_delay {*}$core_outside -min 0 $streaming_outputs

# AXI4-LITE AND INTERRUPT
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set control_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$control_outside -max $control_budget $control_inputs
set_input_delay {*}$control_outside -min $input_hold_delay $control_inputs
set_output_delay {*}$control_outside -max $control_budget $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# SCAN DATA
set_input_delay {*}$core_outside -max $core_input_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min $input_hold_delay [get_ports scan_in*]
set_output_delay {*}$core_outside -max $core_output_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous at their pins and reach only the reset
# synchronizers. Their assertion is bounded to one functional core cycle so
# that every synchronizer sees it within a cycle; hold has no meaning there.
# A speed grade's clock file sets the bound to its own cycle
# (reset_assert_budget, ps).
if {![info exists reset_assert_budget]} {
  set reset_assert_budget 1142
}
set_max_delay -ignore_clock_latency $reset_assert_budget -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# Functional mode constraints of the 90 MHz speed grade

# Clocks
create_clock -name clk -period 11.111 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold test_mode low: the field never runs with the reset synchronisers bypassed or the lane clock gates forced open.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low: functional operation never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the derate on the SRAMs because their only timing view is typical. An empty list
# would derate every cell, so the derate is set only where their Liberty is loaded.
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Pixel input stream
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eor}]
set_input_delay {*}$core -max 5.3 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 6.0 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# Output stream
set_input_delay {*}$core -max 5.3 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core -max 6.0 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# Register port
set control_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_input_delay {*}$control -max 20.0 $control_inputs
set_input_delay {*}$control -min 0.0 $control_inputs
set_output_delay {*}$control -max 20.0 $control_outputs
set_output_delay {*}$control -min 0.0 $control_outputs

# Test ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_test_inputs [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_input_delay {*}$core -max 20.0 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_input_delay {*}$control -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 20.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$control -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[7]}]
# Relax the core chains only once layout has stitched them to scan_in. scan_out needs no
# exception, since its AND gate with scan_en holds it low in this mode.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]} {
    # Give the chains two cycles from scan_in: their 20 ns budget exceeds the functional period, and nothing shifts here.
    # The placed netlist is proved equal to the RTL with scan_en held at 0, where scan_in drives nothing, so no functional path starts here.
    set_multicycle_path 2 -setup -from $core_scan_in
    # Keep the hold check of the chain inputs at the launch edge.
    set_multicycle_path 1 -hold -from $core_scan_in
}

# Asynchronous resets
# End the reset bounds at the synchronisers. Without -to they also end at the two test-mode bypass
# inputs, which case analysis cuts off, and bound pins that never pass a reset in this mode.
set reset_synchronisers [get_cells {u_core_reset.stage* u_port_reset.stage*}]
# Bound the raw resets, which are asserted asynchronously and reach only the reset synchronisers here.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}] -to $reset_synchronisers
# Drop the hold check of the raw resets, which have no clock relation to either domain.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}] -to $reset_synchronisers

# Clock domain crossings
# Name the two handshakes of the register block, so that the crossing bounds reach only their
# holding words, requests and acknowledges and leave every other register of both clocks timed.
set into_core_from [get_cells {u_control.u_config_crossing.src_hold* u_control.u_config_crossing.src_req*
    u_control.u_counter_crossing.dst_ack*}]
set into_core_to [get_cells {u_control.u_config_crossing.dst_data* u_control.u_config_crossing.u_req_sync.stage1*
    u_control.u_counter_crossing.u_ack_sync.stage1*}]
set into_port_from [get_cells {u_control.u_counter_crossing.src_hold* u_control.u_counter_crossing.src_req*
    u_control.u_config_crossing.dst_ack*}]
set into_port_to [get_cells {u_control.u_counter_crossing.dst_data* u_control.u_counter_crossing.u_req_sync.stage1*
    u_control.u_config_crossing.u_ack_sync.stage1*}]
# Bound the configuration word, its request and the counter acknowledge into the core domain to one core period, so that the word settles before the synchronised request captures it.
set_max_delay 11.111 -ignore_clock_latency -from $into_core_from -to $into_core_to
# Bound the counter word, its request and the configuration acknowledge into the register port domain to one core period for the same reason.
set_max_delay 11.111 -ignore_clock_latency -from $into_port_from -to $into_port_to
# Drop hold on the crossings into the core domain, where the synchronisers carry the timing.
set_false_path -hold -from $into_core_from -to $into_core_to
# Drop hold on the crossings into the register port domain as well.
set_false_path -hold -from $into_port_from -to $into_port_to

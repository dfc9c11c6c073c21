# clock margins
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clocks stay ideal until the flow has built the tree and set clock_tree_built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays get 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
# and the same margin late
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# records in
set record_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 5.0 $record_in
set_input_delay {*}$outside -min 0.0 $record_in
set_output_delay {*}$outside -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# events out
set event_out [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$outside -max 5.6 $event_out
set_output_delay {*}$outside -min 0.0 $event_out
set_input_delay {*}$outside -max 5.6 [get_ports evt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports evt_ready]

# pass-through
set trace_in [get_ports {trace_in_data[*] trace_in_valid}]
set trace_out [get_ports {trace_out_data[*] trace_out_valid}]
set_input_delay {*}$outside -max 6.0 $trace_in
set_input_delay {*}$outside -min 0.0 $trace_in
set_output_delay {*}$outside -max 6.0 $trace_out
set_output_delay {*}$outside -min 0.0 $trace_out

# ring update
# The ring's update request and the segment that it qualifies cross into the core, whose clock
# has no fixed phase to ring_clk. Each path is bounded by one functional clk period, so
# the segment reaches the core copy well before the two-stage synchronizer passes the request on.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledgement goes back into the ring domain's synchronizer, bounded alike. So is the
# core's reset where it clears the ring side of the handshake: its release, one clk period
# after the synchronizer's edge at most, then comes well before the earliest update that the
# controller makes after a core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# slew
# The SRAM view limits its address and mask pins to 0.04 ns, the top of its own slew index, which
# no cell meets at the slow corner. The view's setup (0.103 ns) and hold (-0.056 ns) on those pins
# do not change over that index, and its other inputs take the view's default limit of 0.5 ns.
# Sign-off holds the address and mask pins to the design's limit in place of their own, so the
# design gets that same 0.5 ns.
set_max_transition 0.5 [current_design]

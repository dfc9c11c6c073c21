# The functional core period bounds the ring crossings in pfit_shared.sdc in this mode too; it
# is the speed grade's, set by each sign-off configuration and the flow, with no default.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set: the core clock's functional period in ns, 12.5 or 10"
}
set core_period $::env(CORE_PERIOD_NS)

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# mode
# scan_en is 1 while the chains shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 under test, so the tester drives the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pfit_shared.sdc]

# ring, idle while the chains shift and counted like scan chain 7 from the mean ring_clk arrival
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_din[*] ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 20.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_dout[*]}]

# resets
# in test mode rst_n reaches every core register past the synchronizer, and the tester holds
# it still while the chains shift, so it is bounded by one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches every ring register and is bounded by one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports ring_rst_n]

# scan chains 0 to 6 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 10.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 10.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# scan chain 7 on ring_clk
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

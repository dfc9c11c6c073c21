# The core clock's period is the speed grade's: 12.5 ns for the requirements' 80 MHz, 10 ns for
# the 100 MHz grade. Each sign-off configuration and the flow set it; there is no default, so that
# no run takes a grade that it did not name.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set: the core clock's period in ns, 12.5 or 10"
}
set core_period $::env(CORE_PERIOD_NS)

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# mode
# test_mode is 0 in functional mode, so the resets are released through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en at 0 as in functional mode. The flow sets SCAN_EN_FREE to time the
# shift paths as well, so that they get hold repair, and scan_en then has the budget below.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set scan_enable_free 1
} else {
  set scan_enable_free 0
  # scan_en is 0 in functional mode, so the scan flops load their functional data
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] pfit_shared.sdc]

# scan enable in the flow
# scan_en changes only while the tester runs the chains at the shift period of 40 ns: sign-off's
# func mode holds it at 0 and its shift mode at 1, so neither times it. The flow leaves it free
# so that the paths it reaches get hold repair, and bounds its setup by that shift period, at
# every register on either clock (this also takes it out of the one-core-period bound between
# clk and ring_clk). Timed against the core period it would only make repair upsize a tree of
# about 8,900 sinks for a speed that no mode of the chip uses. Hold is not changed.
set shift_period 40.0
if {$scan_enable_free} {
  set_input_delay {*}$outside -max 5.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  set_max_delay $shift_period -from [get_ports scan_en]
}

# ring, from the ring_clk pin because the chip does not balance that clock
set ring_in [get_ports {ring_din[*] ring_shift ring_update}]
set_input_delay -clock ring_clk -max 20.0 $ring_in
set_input_delay -clock ring_clk -min 0.0 $ring_in
set_output_delay -clock ring_clk -max 20.0 [get_ports {ring_dout[*]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_dout[*]}]

# resets
# rst_n is asserted asynchronously and reaches only the first stages of its synchronizer,
# so it is bounded by one clk period and its removal is left to the synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only its synchronizer, and is bounded by one ring_clk period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports ring_rst_n]

# scan ports, idle in functional mode and given the budgets of the other ports of their clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 5.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 5.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Square-slot derivative of the block: the same netlist in a die of about
# 1:1, at the requirements' 80 MHz, every other limit as in pfit.limits.toml
kind = "block"
kit = "sky130hd"

# ceiling, twice the planned 38,000
cells = 76000

[limits]
ir_drop_pct = 3

# clock trunks and power reach met5; signals stop at met4
[routing]
top_layer = "met5"
top_supply_layer = "met5"

# sram power, estimated
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# records in
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# events out
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# raw-trace pass-through
[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# configuration ring, timed from the ring_clk pin because the chip does not balance that clock
[[timing.port]]
name = ["ring_din*", "ring_shift", "ring_update", "ring_dout*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# clock inputs
[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

# fit time in pass times, a pass being 1,024 cycles over the lanes
[[goal]]
figure = "single_pulse_pass_times"
value = "bench_single_pulse_cycles * bench_lanes / 1024"
max = 4

[[goal]]
figure = "four_pulse_pass_times"
value = "bench_four_pulse_cycles * bench_lanes / 1024"
max = 32

# outline of the square slot: about 1:1 and no larger than the wide outline
[[goal]]
figure = "die_area_um2"
max = 3770000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.95
max = 1.05

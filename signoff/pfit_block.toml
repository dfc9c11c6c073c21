# modes
# The core clock's functional period is the speed grade's, which each top
# configuration sets in [vars] as core_period. Both modes read it: func for
# its clock, shift for the bound on the ring crossings.
[[mode]]
name = "func"
sdc = ["constraints/pfit_func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/pfit_shift.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

# memories, simulated by the project's own behavioural models
# The layout reads copies of the macros' LEFs in which every input pin has a
# gate area, so that antenna repair protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# scan ports, idle in functional mode at the budgets of the other ports of
# their clock; chain 7 is on the ring clock, counted from its mean arrival
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# resets and test controls: asynchronous or held by case analysis, so only
# their driver is given
[[timing.port]]
name = ["rst_n", "ring_rst_n", "scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

# shift mode: every chain at the tester's 40 ns, the other ports idle at
# their functional budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["ring_din*", "ring_shift", "ring_update", "ring_dout*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The typical view limits these pins to 0.04 ns, the top of its own slew index, which no cell meets at the slow corner. Its setup and hold on them do not change over that index, so the pins are held to the design's 0.5 ns, and each pin group has a strong driver beside it (design review DR-8)."

# clock crossings: the ring update handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "update request from the ring domain, two stages on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack"]
reason = "acknowledgement from the core, two stages on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.segment"]
reason = "the segment is held still during an update and copied through the copy gate, which the synchronized request enables"

# The core's synchronized reset also clears the ring side of the update
# handshake, so that a core reset leaves no request behind.
[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_ring.request", "u_ring.u_ack_sync.stage1", "u_ring.u_ack_sync.q"]
modes = ["func"]
reason = "core reset into the ring side of the update handshake: asserted asynchronously, released asynchronously to ring_clk within one clk period (set_max_delay), while ring_update is idle or at an edge whose update the specification lets be copied whole or ignored; a release in the request flop's recovery window leaves it either way, and the core's two-stage synchronizer is the next stage that samples it; the acknowledgement's synchronizer holds 0, the core's acknowledgement, through the release; testbench run test=core_reset and make ring-update-unit"

# resets: released through their synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer"

# in test mode the tester holds the resets past the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while the chains shift"

# fit time of single-pass records (kind 10), in pass times: one pulse as any
# single-pulse record, up to four pulses within 14
[[goal]]
figure = "single_pass_single_pulse_pass_times"
value = "bench_single_pass_single_pulse_cycles * bench_lanes / 1024"
max = 4

[[goal]]
figure = "single_pass_pass_times"
value = "bench_single_pass_cycles * bench_lanes / 1024"
max = 14

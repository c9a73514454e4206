include = ["signoff/coypu_rcb.limits.toml", "signoff/coypu_rcb.clones.toml"]
design = "design.json"
patience = 3

# Build folder of the layout under sign-off
[vars]
build = "build/coypu_rcb"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/coypu_rcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coypu_rcb_shift.sdc"]

# Macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# Activity for power
[power]
mode = "func"
workload = "test=workload"

# Lockup latches where a scan chain passes from ring_clk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last ring_clk bit of a chain for half a cycle, so the first clk flop after it sees no race in shift"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first"]
reason = "the core reset pin is asynchronous and feeds only its two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_first"]
reason = "the ring reset pin is asynchronous and feeds only its two-flop synchronizer in the ring_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.reset_indication", "u_ring_node.request", "u_ring_node.reset_indication_ack"]
reason = "the four level signals of the request and reset-indication handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_registers.held_write", "u_registers.held_address", "u_registers.held_data"]
reason = "request fields are held stable while the request is high, and the core loads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_status", "u_registers.response_data"]
to = ["u_ring_node.response_status_held", "u_ring_node.response_data_held"]
reason = "response fields are held stable while the acknowledge is high, and the node loads them only after the synchronized acknowledge rises"

# Hand-off views, committed copies against a fresh build
[[rebuilt]]
committed = "views/coypu_rcb.lef"
built = "$build/views/coypu_rcb.lef"

[[rebuilt]]
committed = "views/coypu_rcb_ss.lib"
built = "$build/views/coypu_rcb_ss.lib"

[[rebuilt]]
committed = "views/coypu_rcb_ff.lib"
built = "$build/views/coypu_rcb_ff.lib"

# Planted faults
[[fault]]
patch = "tests/faults/dr01_parity_free_running.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr01_realigned_not_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr02_switch_all_taps_at_once.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr03_sixteen_cycle_update.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr05_capture_without_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr06_accept_held_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr06_node_waits_through_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr07_error_saturated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr11_zero_power_step.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr13_plain_q_regressor.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr14_accept_during_indication.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr14_indication_follows_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr16_always_load_start_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr16_retained_taps_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_capture_keeps_invalid_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_equalizer_keeps_invalid_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_invalid_window_step.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_out_valid_one_subband.patch"
fails = "bench"

include = ["signoff/coypu_rcb.limits.toml", "signoff/coypu_rcb.clones.toml"]
design = "$eco/design.json"
patience = 3

# Build folder of the ECO, which holds the patched copy of the checkout and the patched layout
[vars]
eco = "build/overrange"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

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
workload = "test=workload,cases=cases"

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

# Routed release 1.0 layout, which the ECO patches in place
[frozen]
start = "build/coypu_rcb/final.def"
keep = ["pins", "pin_order", "outline", "placement", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_overrange.*"]
reason = "The flags are patched into the routed release 1.0 layout, which keeps its pins, ports, cells, clock tree and the grid above M7. The flops of the flags are new sinks of the core clock tree."

# Size of the ECO
# Size of the ECO, from what the change needs (derived in runs/r13_overrange_eco.rst): 370 cells of logic (the flags
# unit, the inverters between it and the QN outputs it reads, the status-read splice) and at most one isolation or
# repair buffer for every second register bit read, so 560 cells; one new net per cell, the 417 existing nets that gain
# pins and a tenth more that the router moves, so 1,100 nets
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "nets_rerouted"
max = 1100

# Hand-off views of release 1.1, committed copies against a fresh build
[[rebuilt]]
committed = "views/overrange/coypu_rcb.lef"
built = "$eco/views/coypu_rcb.lef"

[[rebuilt]]
committed = "views/overrange/coypu_rcb_func_ss.lib"
built = "$eco/views/coypu_rcb_func_ss.lib"

[[rebuilt]]
committed = "views/overrange/coypu_rcb_func_ff.lib"
built = "$eco/views/coypu_rcb_func_ff.lib"

[[rebuilt]]
committed = "views/overrange/coypu_rcb_shift_ss.lib"
built = "$eco/views/coypu_rcb_shift_ss.lib"

[[rebuilt]]
committed = "views/overrange/coypu_rcb_shift_ff.lib"
built = "$eco/views/coypu_rcb_shift_ff.lib"

# Planted faults of the flags, each patched into the ECO's copy of the sources
[[fault]]
name = "eq_clipped_never_set"
build = "patch -p1 -d $eco/src < tests/faults/overrange/eq_clipped_never_set.patch"
fails = "bench"

[[fault]]
name = "interp_clipped_clear_wins"
build = "patch -p1 -d $eco/src < tests/faults/overrange/interp_clipped_clear_wins.patch"
fails = "bench"

[[fault]]
name = "out_clipped_clear_ignored"
build = "patch -p1 -d $eco/src < tests/faults/overrange/out_clipped_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "eq_clipped_from_invalid_sample"
build = "patch -p1 -d $eco/src < tests/faults/overrange/eq_clipped_from_invalid_sample.patch"
fails = "bench"

[[fault]]
name = "tap_clipped_without_update"
build = "patch -p1 -d $eco/src < tests/faults/overrange/tap_clipped_without_update.patch"
fails = "bench"

# Planted faults of release 1.0, patched into the same copy
[[fault]]
name = "dr01_parity_free_running"
build = "patch -p1 -d $eco/src < tests/faults/dr01_parity_free_running.patch"
fails = "bench"

[[fault]]
name = "dr01_realigned_not_set"
build = "patch -p1 -d $eco/src < tests/faults/dr01_realigned_not_set.patch"
fails = "bench"

[[fault]]
name = "dr02_switch_all_taps_at_once"
build = "patch -p1 -d $eco/src < tests/faults/dr02_switch_all_taps_at_once.patch"
fails = "bench"

[[fault]]
name = "dr03_sixteen_cycle_update"
build = "patch -p1 -d $eco/src < tests/faults/dr03_sixteen_cycle_update.patch"
fails = "bench"

[[fault]]
name = "dr05_capture_without_strobe"
build = "patch -p1 -d $eco/src < tests/faults/dr05_capture_without_strobe.patch"
fails = "bench"

[[fault]]
name = "dr06_accept_held_request"
build = "patch -p1 -d $eco/src < tests/faults/dr06_accept_held_request.patch"
fails = "bench"

[[fault]]
name = "dr06_node_waits_through_reset"
build = "patch -p1 -d $eco/src < tests/faults/dr06_node_waits_through_reset.patch"
fails = "bench"

[[fault]]
name = "dr07_error_saturated"
build = "patch -p1 -d $eco/src < tests/faults/dr07_error_saturated.patch"
fails = "bench"

[[fault]]
name = "dr11_zero_power_step"
build = "patch -p1 -d $eco/src < tests/faults/dr11_zero_power_step.patch"
fails = "bench"

[[fault]]
name = "dr13_plain_q_regressor"
build = "patch -p1 -d $eco/src < tests/faults/dr13_plain_q_regressor.patch"
fails = "bench"

[[fault]]
name = "dr14_accept_during_indication"
build = "patch -p1 -d $eco/src < tests/faults/dr14_accept_during_indication.patch"
fails = "bench"

[[fault]]
name = "dr14_indication_follows_reset"
build = "patch -p1 -d $eco/src < tests/faults/dr14_indication_follows_reset.patch"
fails = "bench"

[[fault]]
name = "dr16_always_load_start_set"
build = "patch -p1 -d $eco/src < tests/faults/dr16_always_load_start_set.patch"
fails = "bench"

[[fault]]
name = "dr16_retained_taps_without_reset"
build = "patch -p1 -d $eco/src < tests/faults/dr16_retained_taps_without_reset.patch"
fails = "bench"

[[fault]]
name = "dr17_capture_keeps_invalid_sample"
build = "patch -p1 -d $eco/src < tests/faults/dr17_capture_keeps_invalid_sample.patch"
fails = "bench"

[[fault]]
name = "dr17_equalizer_keeps_invalid_sample"
build = "patch -p1 -d $eco/src < tests/faults/dr17_equalizer_keeps_invalid_sample.patch"
fails = "bench"

[[fault]]
name = "dr17_invalid_window_step"
build = "patch -p1 -d $eco/src < tests/faults/dr17_invalid_window_step.patch"
fails = "bench"

[[fault]]
name = "dr17_out_valid_one_subband"
build = "patch -p1 -d $eco/src < tests/faults/dr17_out_valid_one_subband.patch"
fails = "bench"

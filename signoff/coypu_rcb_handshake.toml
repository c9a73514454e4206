include = ["signoff/coypu_rcb_sram_gating.limits.toml", "signoff/coypu_rcb_sram_gating.clones.toml"]
design = "$copy/design.json"
patience = 3

# Release 1.4 with the four-phase reset indication, from the copy of the sources with the overrange, macro clock gate
# and reset indication patches, at 645 ps, as an ECO on the routed 1.4 layout under the limits of release 1.4
[vars]
eco = "build/handshake"
copy = "build/handshake"

[files]
synth = "$copy/synth.v"
def = "$copy/final.def"
gds = "$copy/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/coypu_rcb_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coypu_rcb_fast_shift.sdc"]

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

# Routed release 1.4 layout, which the ECO keeps but for one new flop and five gates beside the reset indication, and
# the indication register's name. The new flop is a new sink of the tree, and the renamed register a moved cell and sink.
[frozen]
start = "build/sram_gating/final.def"
keep = ["pins", "pin_order", "outline", "placement", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_registers.indication_owed*", "u_registers.reset_indication*"]
reason = "The four-phase reset indication is patched into the routed release 1.4 layout, which keeps its pins, ports, cells, clock tree and the grid above M7. The owed flag is a new sink of the core clock tree, on the leaf of the indication register. The indication register keeps its place and master under the name that synthesis now gives it, since it lost its synchronous reset."

# Size of the ECO: one flop and five gates, and at most one repair buffer each, so 12 cells; the six new nets, the
# eight nets that gain or lose a pin and as many again that the router moves, so 30 nets
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 30

# Hand-off views of release 1.5, committed copies against a fresh build
[[rebuilt]]
committed = "views/handshake/coypu_rcb.lef"
built = "$copy/views/coypu_rcb.lef"

[[rebuilt]]
committed = "views/handshake/coypu_rcb_func_ss.lib"
built = "$copy/views/coypu_rcb_func_ss.lib"

[[rebuilt]]
committed = "views/handshake/coypu_rcb_func_ff.lib"
built = "$copy/views/coypu_rcb_func_ff.lib"

[[rebuilt]]
committed = "views/handshake/coypu_rcb_shift_ss.lib"
built = "$copy/views/coypu_rcb_shift_ss.lib"

[[rebuilt]]
committed = "views/handshake/coypu_rcb_shift_ff.lib"
built = "$copy/views/coypu_rcb_shift_ff.lib"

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
build = "patch -p1 -d $eco/src < tests/faults/handshake/dr14_accept_during_indication.patch"
fails = "bench"

[[fault]]
name = "dr14_indication_follows_reset"
build = "patch -p1 -d $eco/src < tests/faults/handshake/dr14_indication_follows_reset.patch"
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

# Planted fault of the four-phase reset indication, patched into the same copy
[[fault]]
name = "dr27_indication_on_old_acknowledge"
build = "patch -p1 -d $eco/src < tests/faults/handshake/dr27_indication_on_old_acknowledge.patch"
fails = "bench"

# COYPU-RCB 1.55 GHz grade with gated SRAM clocks: the specification's limits at a 645 ps core clock, and a power goal
kind = "block"
kit = "asap7"

# Planned size is about 80,000 cells; the ceiling is twice that
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power for the drop analysis (estimates in the specification)
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.0
fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 0.645

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# West edge: subband inputs, then the reference
[[timing.port]]
name = ["sb0_*", "sb1_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

# East edge: output samples
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.305]

# South edge: register ring in both modes
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# Scan shift at 100 MHz: every other port is held to half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency, measured by the testbench's workload run
[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_update_cycles"
max = 16

[[goal]]
figure = "bench_train_cycles"
max = 2048

# Outline: 62% utilization of the area left free by the macros, their halos and the keep-out, on the placed design at
# the size chosen from the first placements; the macro row sets the width
[[goal]]
figure = "die_area_um2"
max = 28000

# Power on the workload: release 1.3's 109.1 mW less 70% of the ten SRAM clock pins' 41.7 mW at 645 ps, since each
# memory is enabled in few cycles of the workload
[[goal]]
figure = "power_mw"
max = 80.0

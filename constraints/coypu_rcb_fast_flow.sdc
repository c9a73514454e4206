# COYPU-RCB 1.55 GHz speed grade, layout constraints

# Clocks
create_clock -name clk -period 645 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical-only, so the macros carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# West edge, subband inputs
set subband_inputs [get_ports {sb0_valid sb0_i[*] sb0_q[*] sb1_valid sb1_i[*] sb1_q[*]}]
set_input_delay {*}$core_clock -max 270 $subband_inputs
set_input_delay {*}$core_clock -min 0 $subband_inputs

# West edge, reference input
set reference_inputs [get_ports {ref_strobe ref_data[*]}]
set_input_delay {*}$core_clock -max 340 $reference_inputs
set_input_delay {*}$core_clock -min 0 $reference_inputs

# East edge, output samples
set sample_outputs [get_ports {out_valid out_sample[*]}]
set_output_delay {*}$core_clock -max 305 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# South edge, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports
# scan_en is left free so that repair sees the shift paths through every scan input and clock-gate test enable.
# Their setup at the core period is stricter than in shift, where the scan mode's own constraints time them.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 0 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and ring_rst_n are asynchronous pins that reach only the first flop of their own two-flop reset synchronizer.
set_max_delay 645 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is meaningless on an asynchronous pin, and the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The crossings are asynchronous in func, where a handshake with two-flop synchronizers carries them, so their
# setup is bounded by one core period. Hold stays timed here because shift runs both clocks in phase.
set_max_delay 645 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 645 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

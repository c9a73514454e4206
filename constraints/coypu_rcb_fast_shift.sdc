# COYPU-RCB 1.55 GHz speed grade, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 5000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# West and east edges, at the tester's rate
set core_inputs [get_ports {sb0_valid sb0_i[*] sb0_q[*] sb1_valid sb1_i[*] sb1_q[*] ref_strobe ref_data[*]}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set sample_outputs [get_ports {out_valid out_sample[*]}]
set_output_delay {*}$core_clock -max 5000 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# South edge, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous pins that reach only the first flop of their own two-flop reset synchronizer.
# Their bound is one func period in both modes, as in the func constraints.
set_max_delay 645 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is meaningless on an asynchronous pin, and the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

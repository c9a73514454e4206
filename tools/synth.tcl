# Synthesis of coypu_rcb

# Inputs come from tools.mk through the environment
set top $::env(SYNTH_TOP)
set report_dir $::env(SYNTH_REPORT_DIR)
file mkdir $report_dir

# Read the slow-corner cells, standard cells first and the SRAM views last
set_thread_count $::env(SYNTH_THREADS)
read_liberty $::env(SYNTH_CELL_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
read_lef $::env(SYNTH_LEFS)

# Bar cells without a scan twin, and the clock gates and scan flops that the RTL and the scan step place
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register as the RTL names it, in its own polarity, for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild $::env(SYNTH_REBUILD)

# Keep the units as modules so that every cell carries its unit's path
set_keep_hierarchy -all -across

read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates that the RTL places, also where one is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] clock gates from the RTL"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Keep the inner stages, which guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Write the netlist and the reports
write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_results > $report_dir/synth_results.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

# Count cells and area by top-level unit
set units [dict create]
set area_of [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set parts [split $name ./]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  set area [get_property $cell area]
  if {$area eq ""} { set area 0 }
  dict incr units $unit
  dict set area_of $unit [expr {[dict exists $area_of $unit] ? [dict get $area_of $unit] + $area : $area}]
}
set out [open $report_dir/synth_units.txt w]
puts $out [format "%-24s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  set area [dict get $area_of $unit]
  puts $out [format "%-24s %8d %12.1f" $unit $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts $out [format "%-24s %8d %12.1f" total $total $total_area]
close $out
puts "synth: $total cells, [format %.1f $total_area] um2, units in $report_dir/synth_units.txt"

# Power of a routed layout

# Read the typical cells, the layout and its wires
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(POWER_SPEF)
puts "power_report: read $::env(LAYOUT_DB) with $::env(POWER_SPEF)"

# Read the functional constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "power_report: read $::env(POWER_SDC)"

# Swap masters for a what-if power, one instance and master a line
if {[info exists ::env(POWER_SWAPS)] && $::env(POWER_SWAPS) ne ""} {
  set swapped 0
  set channel [open $::env(POWER_SWAPS) r]
  while {[gets $channel line] >= 0} {
    lassign $line name master
    replace_cell [get_cells $name] [get_lib_cells */$master]
    incr swapped
  }
  close $channel
  puts "power_report: swapped $swapped masters from $::env(POWER_SWAPS)"
}

# Read the activity of the workload, in transitions per second and share of time high, keyed by hierarchical name
# with dots for slashes. The file also holds its own annotation loop, which is skipped.
set channel [open $::env(POWER_ACTIVITY) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([subst -nocommands -novariables $name]) [list $density $duty]
  }
}
close $channel
if {![array size activity]} {
  error "power_report: no pin activity in $::env(POWER_ACTIVITY)"
}
puts "power_report: [array size activity] activities in $::env(POWER_ACTIVITY)"

# Convert densities to the session's time unit, which set_power_activity takes
set seconds_per_unit [sta::time_ui_sta 1.0]

# Annotate the input ports
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![info exists activity($name)]} {
    error "power_report: input port $name has no activity"
  }
  lassign $activity($name) density duty
  set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
}

# Annotate every connected signal pin of the cells
set pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pins
  set name [string map {/ . \\ {}} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
  } else {
    lappend missing [get_full_name $pin]
  }
}

# Count pins whose power rests on anything but the annotation. The timer takes the clock's own rate on the pins of
# an ungated clock, and a constant on pins that case analysis holds, so those count as annotated where the workload
# agrees: within 1 % of the clock's rate, and never toggling.
set estimated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  set name [string map {/ . \\ {}} [get_full_name $pin]]
  if {![info exists activity($name)]} continue
  lassign [get_property $pin activity] used_density used_duty origin
  set annotated [lindex $activity($name) 0]
  switch $origin {
    user {}
    clock {
      if {abs($used_density - $annotated) > 0.01 * $annotated} {
        incr estimated
      }
    }
    constant {
      if {$annotated != 0} {
        incr estimated
      }
    }
    default {
      incr estimated
    }
  }
}

# Stop unless the activity covers the layout. A layout other than the one the workload ran on may leave a share
# of its pins to propagation, up to POWER_MAX_UNANNOTATED_PCT.
set limit_pct 0.0
if {[info exists ::env(POWER_MAX_UNANNOTATED_PCT)]} {
  set limit_pct $::env(POWER_MAX_UNANNOTATED_PCT)
}
set missing_pct [expr {100.0 * [llength $missing] / max($pins, 1)}]
set estimated_pct [expr {100.0 * $estimated / max($pins, 1)}]
puts [format "power_report: %d pins, %d (%.3f %%) without activity, %d (%.3f %%) left to the timer" \
  $pins [llength $missing] $missing_pct $estimated $estimated_pct]
foreach name [lrange $missing 0 9] {
  puts "power_report: no activity for $name"
}
if {$pins == 0 || $missing_pct > $limit_pct || $estimated_pct > $limit_pct} {
  error "power_report: activity leaves [format %.3f [expr {max($missing_pct, $estimated_pct)}]] % of $pins pins\
    unannotated, over the limit of $limit_pct %"
}

# Report power by group
set report $::env(POWER_REPORT)
report_power -digits 4 > $report
set channel [open $report r]
puts [read $channel]
close $channel

# Write each instance's power with the group that report_power counts it in
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set table_name "[file rootname $report].tsv"
set table [open $table_name w]
puts $table "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set instances 0
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set group macro
  } elseif {![llength $outputs]} {
    # Fill, decap and tap cells have no output and no power
    set group physical
  } elseif {[llength [lsearch -all -exact [lmap pin $outputs { sta::is_clock $pin }] 0]] == 0} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $table [join [list $name [get_property $inst ref_name] $group {*}[sta::instance_power $inst $scene]] \t]
  incr instances
}
close $table
puts "power_report: wrote $report and $table_name, $instances instances"

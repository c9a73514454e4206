# Clock arrival by register group

# Read the routed layout at the slow corner
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Count the port budgets from the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
puts "clock_spread: timing [$block getName] with propagated clocks"

# Walk up from a clock net through buffers and gates to the port, and return the nearest gate and the cells above it.
# Results are kept per net, since hundreds of registers share each leaf.
proc net_source {net} {
  global net_sources
  set name [$net getName]
  if {[dict exists $net_sources $name]} {
    return [dict get $net_sources $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set result [list "" 0]
  } else {
    set master [[$driver getMaster] getName]
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      error "clock_spread: [$driver getName] ($master) in the clock network has no clock input"
    }
    lassign [net_source $input_net] gate levels
    if {[string match ICG* $master]} {
      set gate [plain_name $driver]
    }
    set result [list $gate [expr {$levels + 1}]]
  }
  dict set net_sources $name $result
  return $result
}
set net_sources [dict create]

# Name a cell as the timing reports do, without escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Report a cell's centre in microns
proc centre {inst} {
  global microns
  set box [$inst getBBox]
  return [format "%.2f\t%.2f" [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
}

# Find the arrival, leaf buffer and gate of every register clock pin
set registers [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock_spread: [$inst getName] has no clock net"
    }
    set leaf ""
    foreach driver_iterm [$net getITerms] {
      if {[$driver_iterm isOutputSignal]} {
        set leaf [$driver_iterm getInst]
      }
    }
    if {$leaf eq ""} {
      error "clock_spread: [$inst getName] hangs on no cell"
    }
    lassign [net_source $net] gate levels
    set late [expr {[get_property $pin arrival_max_rise] * 1.0}]
    set early [expr {[get_property $pin arrival_min_rise] * 1.0}]
    dict set registers [plain_name $inst] [dict create clock $clock_name late $late early $early \
      leaf [plain_name $leaf] leaf_master [[$leaf getMaster] getName] leaf_place [centre $leaf] \
      gate $gate levels $levels place [centre $inst] master [[$inst getMaster] getName]]
  }
}
puts "clock_spread: [dict size $registers] register clock pins"

# Group the registers of each equalizer tap
set groups [dict create]
foreach name [dict keys $registers] {
  if {[regexp {^(u_equalizer_[0-9]+\.g_tap\[[0-9]+\])\.} $name -> tap]} {
    dict lappend groups $tap $name
  }
}
if {![dict size $groups]} {
  error "clock_spread: no equalizer tap registers found"
}

# Group the sample copies and products of each multiplier of a tap, which the tap's setup paths join
set multiplier_of {broadcast_sum common common_product common broadcast_q quadrature q_product quadrature
  broadcast_i in_phase i_product in_phase}
foreach name [dict keys $registers] {
  set pattern {^(u_equalizer_[0-9]+\.g_tap\[[0-9]+\])\.([a-z_]+)\[}
  if {[regexp $pattern $name -> tap register] && [dict exists $multiplier_of $register]} {
    dict lappend groups "$tap.[dict get $multiplier_of $register]" $name
  }
}

# Collect the registers that read the subband and reference inputs through logic alone
proc port_registers {pins} {
  global registers
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [plain_name [[sta::sta_to_db_pin $pin] getInst]]
    if {[dict exists $registers $name] && [dict get $registers $name clock] eq "clk" && $name ni $found} {
      lappend found $name
    }
  }
  return [lsort $found]
}
set input_ports [get_ports {sb* ref_*}]
set output_ports [get_ports {out_*}]
if {![llength $input_ports] || ![llength $output_ports]} {
  error "clock_spread: the subband, reference or output ports are missing"
}
dict set groups input_ports [port_registers [get_fanout -from $input_ports -endpoints_only]]
dict set groups output_ports [port_registers [get_fanin -to $output_ports -startpoints_only]]

# Write each group and its leaves
set report [open $::env(CLOCK_REPORT) w]
puts $report "# Late rise clock arrival at the register clock pins, slow corner, ps"
puts $report "layout\t$::env(LAYOUT_DB)"
puts $report "registers\t[dict size $registers]"
puts $report "# group name registers min mean max spread leaf_buffers clock_gates levels"
puts $report "# leaf group buffer master gate registers min mean max x y"
dict for {group names} $groups {
  if {![llength $names]} {
    error "clock_spread: group $group has no registers"
  }
  set arrivals {}
  set leaves [dict create]
  set gates {}
  set levels {}
  foreach name $names {
    set register [dict get $registers $name]
    lappend arrivals [dict get $register late]
    dict lappend leaves [dict get $register leaf] $name
    if {[dict get $register gate] ni $gates} {
      lappend gates [dict get $register gate]
    }
    if {[dict get $register levels] ni $levels} {
      lappend levels [dict get $register levels]
    }
  }
  set arrivals [lsort -real $arrivals]
  set minimum [lindex $arrivals 0]
  set maximum [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set gate_count [llength [lsearch -all -inline -not -exact $gates ""]]
  puts $report [format "group\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%s" $group [llength $names] $minimum $mean \
    $maximum [expr {$maximum - $minimum}] [dict size $leaves] $gate_count [join [lsort -integer $levels] ,]]

  # Write one line per leaf buffer of the group
  dict for {leaf members} $leaves {
    set leaf_arrivals [lsort -real [lmap name $members { dict get $registers $name late }]]
    set first [dict get $registers [lindex $members 0]]
    set gate [dict get $first gate]
    if {$gate eq ""} {
      set gate -
    }
    puts $report [format "leaf\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s" $group $leaf [dict get $first leaf_master] \
      $gate [llength $members] [lindex $leaf_arrivals 0] \
      [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}] [lindex $leaf_arrivals end] \
      [dict get $first leaf_place]]
  }
  puts "clock_spread: $group [llength $names] registers, spread [format %.1f [expr {$maximum - $minimum}]] ps"
}
puts $report "end\t[dict size $groups] groups"
close $report

# Write every register to a table of its own beside the report
set table_name [file rootname $::env(CLOCK_REPORT)]_registers.tsv
set table [open $table_name w]
puts $table "register\tmaster\tclock\tlate_ps\tearly_ps\tleaf_buffer\tleaf_master\tleaf_x\tleaf_y\tgate\tlevels\tx\ty"
foreach name [lsort [dict keys $registers]] {
  set register [dict get $registers $name]
  set gate [dict get $register gate]
  if {$gate eq ""} {
    set gate -
  }
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s\t%s\t%s\t%d\t%s" $name [dict get $register master] \
    [dict get $register clock] [dict get $register late] [dict get $register early] [dict get $register leaf] \
    [dict get $register leaf_master] [dict get $register leaf_place] $gate [dict get $register levels] \
    [dict get $register place]]
}
close $table
puts "clock_spread: wrote $::env(CLOCK_REPORT) and $table_name"

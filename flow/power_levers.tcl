# Power levers of a routed layout

# Read the layout at the slow and fast corner
define_corners slow fast
foreach library $::env(LEVER_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(LEVER_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LEVER_SPEF)

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVER_SDC)
set_propagated_clock [all_clocks]
set slow [sta::find_scene slow]

# Write each result line to the log and the report
set report_name $::env(LEVER_REPORT)
set report [open $report_name w]
proc say {text} {
  puts $::report $text
  puts "power_levers: $text"
}

# Add a value to an array element, which starts at zero
proc accumulate {array_name key value} {
  upvar 1 $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

# Return a pin's slack, or nothing for a pin that no check reaches
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Return the worst setup slack through any pin of a cell, 1 us where none is timed
proc cell_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst] {
    set slack [pin_slack $pin max]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Tell whether a failing setup path runs through a cell or through the driver of one of its inputs, whose delay
# the cell's input capacitance sets
proc fails_near {inst floor} {
  if {[cell_slack $inst] < $floor} {
    return 1
  }
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      set slack [pin_slack $driver max]
      if {$slack ne "" && $slack < $floor} {
        return 1
      }
    }
  }
  return 0
}

say "layout $::env(LAYOUT_DB), wires $::env(LEVER_SPEF), powers $::env(POWER_TABLE)"
say [format "worst setup slack %.1f ps (slow), worst hold slack %.1f ps (slow) %.1f ps (fast)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Read the typical power of each instance
set channel [open $::env(POWER_TABLE) r]
if {[gets $channel] ne "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power_levers: $::env(POWER_TABLE) is no per-instance power table"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master group internal switching leakage total
  set power($name) [list $master $group $internal $switching $leakage $total]
}
close $channel
if {![array size power]} {
  error "power_levers: $::env(POWER_TABLE) has no instances"
}
set thresholds {30 60}
if {[info exists ::env(LEVER_SLACK_PS)]} {
  set thresholds $::env(LEVER_SLACK_PS)
}

# Time each scan flop through all its pins, which takes in D and the output
set model_master SDFHx1_ASAP7_75t_R
set model_powers {}
set flops {}
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {^SDFH(x\d+)_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} continue
  set clock_net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
  set total [lindex $power($name) 5]
  lappend flops [list $name $master $drive $vt [cell_slack $inst] $clock_net $total]
  if {$master eq $model_master} {
    dict lappend model_powers $clock_net $total
  }
}
set model_all [concat {*}[dict values $model_powers]]
if {![llength $model_all]} {
  error "power_levers: no $model_master to model a swapped flop on"
}
set model_mean [expr {[tcl::mathop::+ {*}$model_all] / [llength $model_all]}]
say [format "%d scan flops, %d of them %s at %.3f uW each on average" \
  [llength $flops] [llength $model_all] $model_master [expr {$model_mean * 1e6}]]

# Model a swapped flop by the model flops on its own clock net, whose clock activity it shares, or by all of them
# where its net has none
say "flops to $model_master, slack over the threshold"
say [format "  %-24s %6s %7s %10s %10s %10s" set slack_ps flops now_mW after_mW saved_mW]
set swap_sets {}
foreach threshold $thresholds {
  foreach set {{SLVT and LVT} {x2 to x4} {all others}} {
    set count 0
    set now 0.0
    set after 0.0
    foreach flop $flops {
      lassign $flop name master drive vt slack clock_net total
      if {$master eq $model_master || $slack <= $threshold} continue
      if {$set eq "SLVT and LVT" && $vt eq "R"} continue
      if {$set eq "x2 to x4" && $drive eq "x1"} continue
      if {[dict exists $model_powers $clock_net]} {
        set net_powers [dict get $model_powers $clock_net]
        set model [expr {[tcl::mathop::+ {*}$net_powers] / [llength $net_powers]}]
      } else {
        set model $model_mean
      }
      incr count
      set now [expr {$now + $total}]
      set after [expr {$after + $model}]
      if {$set eq "all others" && $total > $model} {
        dict lappend swap_sets "flops $threshold" [list $name $model_master [expr {$total - $model}]]
      }
    }
    say [format "  %-24s %6d %7d %10.3f %10.3f %10.3f" $set $threshold $count [expr {$now * 1e3}] \
      [expr {$after * 1e3}] [expr {($now - $after) * 1e3}]]
  }
}

# Gather the mean power of each logic function and drive at each threshold
foreach name [array names power] {
  lassign $power($name) master group internal switching leakage total
  if {$group ne "combinational" || ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} continue
  accumulate function_count $base,$vt 1
  accumulate function_power $base,$vt $total
}

# Return the mean power of a function and drive at a threshold, or nothing where it has fewer than ten cells
proc function_mean {base vt} {
  global function_count function_power
  set key $base,$vt
  if {![info exists function_count($key)] || $function_count($key) < 10} {
    return ""
  }
  return [expr {$function_power($key) / $function_count($key)}]
}

# Compare thresholds over the functions that have at least ten cells at both
foreach vt {L SL} {
  set low_sum 0.0
  set regular_sum 0.0
  foreach key [array names function_count "*,$vt"] {
    set base [lindex [split $key ,] 0]
    set low_mean [function_mean $base $vt]
    set regular_mean [function_mean $base R]
    if {$low_mean eq "" || $regular_mean eq ""} continue
    set low_sum [expr {$low_sum + $function_power($key)}]
    set regular_sum [expr {$regular_sum + $function_count($key) * $regular_mean}]
  }
  set ratio($vt) [expr {$low_sum > 0 ? $regular_sum / $low_sum : 1.0}]
}
say [format "logic power per cell of the same function and drive: RVT/LVT %.2f, RVT/SLVT %.2f" $ratio(L) $ratio(SL)]

# Time each logic cell of low threshold that has an RVT twin
set logic {}
set has_regular {}
foreach name [array names power] {
  lassign $power($name) master group internal switching leakage total
  if {$group ne "combinational" || ![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
  set regular_master ${base}_ASAP7_75t_R
  if {![dict exists $has_regular $regular_master]} {
    dict set has_regular $regular_master [llength [get_lib_cells -quiet */$regular_master]]
  }
  if {![dict get $has_regular $regular_master]} continue
  lappend logic [list $name $base $vt [cell_slack [get_cells $name]] $total $leakage]
}

# Model a swapped cell by the ratio of its function and drive, or of its threshold where too few cells
say "logic cells to RVT, slack over the threshold"
say [format "  %-24s %6s %7s %10s %10s %10s %10s" set slack_ps cells now_mW leakage_mW after_mW saved_mW]
foreach threshold $thresholds {
  foreach vt {SL L} label {SLVT LVT} {
    set count 0
    set now 0.0
    set leakage_now 0.0
    set after 0.0
    foreach cell $logic {
      lassign $cell name base cell_vt slack total leakage
      if {$cell_vt ne $vt || $slack <= $threshold} continue
      set low_mean [function_mean $base $vt]
      set regular_mean [function_mean $base R]
      if {$low_mean ne "" && $regular_mean ne ""} {
        set factor [expr {$regular_mean / $low_mean}]
      } else {
        set factor $ratio($vt)
      }
      incr count
      set now [expr {$now + $total}]
      set leakage_now [expr {$leakage_now + $leakage}]
      set after [expr {$after + $total * $factor}]
      if {$factor < 1} {
        dict lappend swap_sets "logic $threshold" [list $name ${base}_ASAP7_75t_R [expr {$total * (1 - $factor)}]]
      }
    }
    say [format "  %-24s %6d %7d %10.3f %10.3f %10.3f %10.3f" $label $threshold $count [expr {$now * 1e3}] \
      [expr {$leakage_now * 1e3}] [expr {$after * 1e3}] [expr {($now - $after) * 1e3}]]
  }
  dict set swap_sets "both $threshold" [concat [dict get $swap_sets "flops $threshold"] [dict get $swap_sets "logic $threshold"]]
}

# Swap each set that the model gives a saving, from the largest slack down, and take back, round by round, every
# newly swapped cell that a failing setup path passes through or loads. A path that was met before fails only
# through or beside such a cell, since the swaps kept at the larger slack had met.
set floor 0.0
say "swap sets re-timed at the slow corner, cells on failing paths taken back until setup is met"
say [format "  %-8s %6s %7s %10s %7s %6s %10s %10s %10s %s" set slack_ps cells all_setup_ps kept rounds setup_ps \
  hold_ps saved_mW file]
foreach family {flops logic both} {
  set locked {}
  foreach threshold [lsort -real -decreasing $thresholds] {
    set band {}
    foreach swap [dict get $swap_sets "$family $threshold"] {
      lassign $swap name master saving
      if {[dict exists $locked $name]} continue
      set inst [get_cells $name]
      set original [get_property $inst ref_name]
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      lappend band [list $inst $name $master $saving $original]
    }
    set setup_all [worst_slack -max -scene slow]
    set rounds 0
    while {[worst_slack -max -scene slow] < $floor} {
      incr rounds
      set kept {}
      foreach entry $band {
        lassign $entry inst name master saving original
        if {[fails_near $inst $floor]} {
          replace_cell $inst [lindex [get_lib_cells */$original] 0]
        } else {
          lappend kept $entry
        }
      }
      if {[llength $kept] == [llength $band]} {
        error "power_levers: $family at $threshold ps fails setup through no newly swapped cell"
      }
      set band $kept
    }
    foreach entry $band {
      dict set locked [lindex $entry 1] $entry
    }

    # Keep the list for a power run
    set swap_file "[file rootname $report_name]_${family}_$threshold.swaps"
    set channel [open $swap_file w]
    set saved 0.0
    dict for {name entry} $locked {
      lassign $entry inst name master saving original
      puts $channel "$name $master"
      set saved [expr {$saved + $saving}]
    }
    close $channel
    say [format "  %-8s %6s %7d %10.1f %7d %6d %10.1f %10.1f %10.3f %s" $family $threshold \
      [llength [dict get $swap_sets "$family $threshold"]] $setup_all [dict size $locked] $rounds \
      [worst_slack -max -scene slow] [worst_slack -min] [expr {$saved * 1e3}] $swap_file]
  }

  # Restore the masters
  dict for {name entry} $locked {
    lassign $entry inst name master saving original
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
  }
}

# Sort the clock tree's buffers into leaf and upper levels, a leaf being one that drives a register clock pin
set clock_masters {}
foreach name [array names power] {
  lassign $power($name) master group internal switching leakage total
  if {$group ne "clock" || [string match ICG* $master]} continue
  set level upper
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      set level leaf
    }
  }
  dict incr clock_masters "$level $master"
  foreach kind {count internal switching total} value [list 1 $internal $switching $total] {
    accumulate clock_sum "$level $kind" $value
  }
}
say "clock-tree buffers"
say [format "  %-24s %7s %10s %10s %10s" level buffers internal_mW switching_mW total_mW]
foreach level {leaf upper} {
  say [format "  %-24s %7d %10.3f %10.3f %10.3f" $level [expr {int($clock_sum($level count))}] \
    [expr {$clock_sum($level internal) * 1e3}] [expr {$clock_sum($level switching) * 1e3}] \
    [expr {$clock_sum($level total) * 1e3}]]
}
foreach key [lsort [dict keys $clock_masters]] {
  say "  $key [dict get $clock_masters $key]"
}

# Collect the clock nets: those that the buffers, gates and clock ports drive
set clock_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name [$pin instance]]
  }
}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_nets [get_full_name [get_nets -of_objects $source]] ""
  }
}

# Split each clock net's switching power, which its driver's row holds, between wire and pins by capacitance
foreach name [dict keys $clock_nets] {
  set net [get_nets $name]
  set level upper
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      set level leaf
      break
    }
  }
  set wire [$net wire_capacitance $slow max]
  set pins [$net pin_capacitance $slow max]
  accumulate capacitance "$level nets" 1
  accumulate capacitance "$level wire" $wire
  accumulate capacitance "$level pins" $pins
  set driver [dict get $clock_nets $name]
  if {$driver ne "" && $wire + $pins > 0} {
    set switching [lindex $power($driver) 3]
    accumulate capacitance "$level wire_power" [expr {$switching * $wire / ($wire + $pins)}]
    accumulate capacitance "$level pin_power" [expr {$switching * $pins / ($wire + $pins)}]
  }
}
say "clock nets, capacitance at the slow corner, switching power at the power table's"
say [format "  %-24s %7s %10s %10s %12s %12s" level nets wire_pF pins_pF wire_mW pins_mW]
foreach level {leaf upper} {
  say [format "  %-24s %7d %10.3f %10.3f %12.3f %12.3f" $level [expr {int($capacitance($level nets))}] \
    [expr {$capacitance($level wire) * 1e12}] [expr {$capacitance($level pins) * 1e12}] \
    [expr {$capacitance($level wire_power) * 1e3}] [expr {$capacitance($level pin_power) * 1e3}]]
}

# Time each hold buffer: its worst hold slack at either corner and its own early delay
set hold_margin 15.0
if {[info exists ::env(LEVER_HOLD_MARGIN_PS)]} {
  set hold_margin $::env(LEVER_HOLD_MARGIN_PS)
}
set hold_count 0
set hold_power 0.0
set untimed 0
set untimed_power 0.0
set hold_buffers {}
foreach name [array names power] {
  if {![string match hold* [lindex [split $name .] end]]} continue
  lassign $power($name) master group internal switching leakage total
  incr hold_count
  set hold_power [expr {$hold_power + $total}]
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set slack [pin_slack $output min]
  set early_in [get_property $input arrival_min]
  set early_out [get_property $output arrival_min]
  if {$slack eq "" || ![string is double -strict $early_in] || ![string is double -strict $early_out]} {
    incr untimed
    set untimed_power [expr {$untimed_power + $total}]
    continue
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    set driver [get_full_name [$pin instance]]
  }
  dict set hold_buffers $name [list $driver $slack [expr {$early_out - $early_in}] $total]
}

# Walk each chain of hold buffers from its first, which no hold buffer drives, and take off the buffers of least
# delay while the chain's worst slack stays above the margin
set removable 0
set removable_power 0.0
set next {}
dict for {name entry} $hold_buffers {
  set driver [lindex $entry 0]
  if {[dict exists $hold_buffers $driver]} {
    dict set next $driver $name
  }
}
dict for {name entry} $hold_buffers {
  if {[dict exists $hold_buffers [lindex $entry 0]]} continue
  set chain [list $name]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  set room 1e6
  set delays {}
  foreach member $chain {
    lassign [dict get $hold_buffers $member] driver slack delay total
    set room [expr {min($room, $slack - $hold_margin)}]
    lappend delays [list $delay $total]
  }
  foreach item [lsort -real -index 0 $delays] {
    lassign $item delay total
    if {$delay > $room} break
    set room [expr {$room - $delay}]
    incr removable
    set removable_power [expr {$removable_power + $total}]
  }
}
say [format "hold buffers %d at %.3f mW; %d at %.3f mW untimed in this mode; %d at %.3f mW could go with hold\
  kept over %.0f ps" $hold_count [expr {$hold_power * 1e3}] $untimed [expr {$untimed_power * 1e3}] $removable \
  [expr {$removable_power * 1e3}] $hold_margin]
close $report
puts "power_levers: wrote $report_name"

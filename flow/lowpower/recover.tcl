# Threshold recovery

set db [ord::get_db]
set block [ord::get_db_block]

# Time the layout before any change
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set slew_faults_before [sta::max_slew_violation_count]
set cap_faults_before [sta::max_capacitance_violation_count]
puts "power: before, setup [format %.1f $setup_before] ps at SS, hold [format %.1f $hold_before] ps at FF,\
  $slew_faults_before slew and $cap_faults_before capacitance faults"
if {$setup_before < $setup_margin} {
  puts "power: setup slack lies under the margin of $setup_margin ps, so only cells with slack to spare change"
}

# Count cells by threshold
proc threshold_counts {block} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}
set counts_before [threshold_counts $block]

# Return the sequential pins whose slack a flop's change moves, or the outputs of a logic cell
proc checked_pins {inst} {
  set outputs {}
  set data {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::db_to_sta_pin $iterm]
    } elseif {$name in {D SI SE}} {
      lappend data [sta::db_to_sta_pin $iterm]
    }
  }
  list $outputs $data
}

# Return the worst setup slack over a cell's outputs and data inputs
proc cell_slack {pins} {
  set worst 1e30
  foreach pin [concat {*}$pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Judge a cell after a change: setup at the margin on every path through it, hold at the margin at a flop's
# data inputs, and its output slews under the ceiling
proc cell_passes {pins setup_margin hold_margin slew_ceiling} {
  lassign $pins outputs data
  foreach pin [concat $outputs $data] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_margin} { return 0 }
  }
  foreach pin $data {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_margin} { return 0 }
  }
  foreach pin $outputs {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_ceiling} { return 0 }
  }
  return 1
}

# Return the higher thresholds that a cell may take, RVT first
proc twins_of {master} {
  set db [ord::get_db]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} { return {} }
  set twins {}
  foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
    set twin [$db findMaster ${base}_ASAP7_75t_$target]
    if {$twin ne "NULL"} { lappend twins $twin }
  }
  return $twins
}

# Collect the cells that may change. The clock tree, its gates, the lockup latches, ties and physical cells keep
# theirs, so that the tree's arrivals stay as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(ICG|DLL|DHL|TIE)} $master_name]} continue
  if {[$inst isDoNotTouch]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} continue
  set targets [twins_of $master]
  if {![llength $targets]} continue
  set pins [checked_pins $inst]
  if {![llength [concat {*}$pins]]} continue
  set slack [cell_slack $pins]
  if {$slack < $setup_margin} continue
  lappend candidates [list $slack $inst $master $targets $pins]
}
puts "power: [llength $candidates] cells with setup slack over $setup_margin ps may change"

# Try the most relaxed cells first, each at the highest threshold that keeps its paths within the margins
set changed {}
set tried 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst master targets pins
  set kept 0
  foreach twin $targets {
    $inst swapMaster $twin
    if {[cell_passes $pins $setup_margin $hold_margin $slew_ceiling]} {
      set kept 1
      break
    }
  }
  if {$kept} {
    dict set changed [$inst getName] $master
  } else {
    $inst swapMaster $master
  }
  if {[incr tried] % 5000 == 0} {
    puts "power: $tried cells tried, [dict size $changed] changed"
  }
}
puts "power: [dict size $changed] of $tried cells changed"

# Take back changes on any path that a later change pushed under the margin, and on the cells that its nets drive,
# since a cell's input load also moves its driver's other paths
for {set round 1} {$round <= 10} {incr round} {
  set worst [worst_slack -max -corner slow]
  if {$worst >= min($setup_margin, $setup_before)} break
  set restored 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {min($setup_margin, $setup_before)}]] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set cells [list [$iterm getInst]]
      if {[$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] { lappend cells [$load getInst] }
      }
      foreach inst $cells {
        set inst_name [$inst getName]
        if {[dict exists $changed $inst_name]} {
          $inst swapMaster [dict get $changed $inst_name]
          dict unset changed $inst_name
          incr restored
        }
      }
    }
  }
  puts "power: round $round, setup [format %.1f $worst] ps, $restored changes taken back"
  if {!$restored} break
}

# Stop where the changes add slew or capacitance faults
if {[sta::max_slew_violation_count] > $slew_faults_before || [sta::max_capacitance_violation_count] > $cap_faults_before} {
  error "power: the changes add slew or capacitance faults"
}

# Check the result
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
set counts_after [threshold_counts $block]
puts "power: after, setup [format %.1f $setup_after] ps at SS, hold [format %.1f $hold_after] ps at FF"
puts "power: cells by threshold before $counts_before, after $counts_after"
if {$setup_after < min($setup_margin, $setup_before) - 0.05} {
  error "power: setup slack [format %.1f $setup_after] ps lies under the margin after the changes"
}
if {$hold_after < min($hold_margin, $hold_before) - 0.05} {
  error "power: hold slack [format %.1f $hold_after] ps lies under the margin after the changes"
}

# Write the report and the database
set report [open $report_path w]
puts $report "Threshold recovery on the routed layout"
puts $report ""
puts $report "Setup margin $setup_margin ps at SS, hold margin $hold_margin ps at FF, slew ceiling $slew_ceiling ps"
puts $report "Setup before [format %.1f $setup_before] ps, after [format %.1f $setup_after] ps"
puts $report "Hold before [format %.1f $hold_before] ps, after [format %.1f $hold_after] ps"
puts $report "Cells by threshold before: $counts_before"
puts $report "Cells by threshold after: $counts_after"
puts $report "Cells changed: [dict size $changed]"
puts $report ""
dict for {name master} $changed {
  puts $report "[string map {\\ {}} $name] [$master getName] [[[$block findInst $name] getMaster] getName]"
}
close $report

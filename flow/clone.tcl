# Register cloning from placed timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limits
# The chains add one scan input to every flop's output after this step, so a copy takes one load fewer than the
# limit. A register is split for timing only above 8 loads, so that its copy takes at least 4 loads off the output,
# twice the 2 pins that it adds to the D and clock nets. A register that would need more than 8 copies, such as a
# reset distribution flop, is left to the resizer's buffer tree instead. CLONE_LOAD_LIMIT in the environment
# lowers the limit, to show that the checks at the end stop the flow.
set load_limit 24
if {[info exists ::env(CLONE_LOAD_LIMIT)]} {
  set load_limit $::env(CLONE_LOAD_LIMIT)
}
set chain_loads 1
set copy_loads [expr {$load_limit - $chain_loads}]
set timing_fanout 8
set timing_window 20.0
set copy_limit 8
set pass_limit 4

# A mistaken limit could copy most of the design, so the clones may add at most 5% to the registers
set clone_share 0.05
puts "clone: limit $load_limit loads, $copy_loads before the chains, up to $copy_limit copies a register"

# Placed timing
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Take out the synthesis buffers, as the timing-driven placement does next, so that loads are counted as the
# resizer will see them
remove_buffers
estimate_parasitics -placement

# Tell a flip-flop or latch by its master
proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

# Return the output pin of a register
proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Return the loads of a net: input pins and output ports
proc net_loads {net} {
  set pins {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
  }
  return [list $pins $ports]
}

# Return the setup slack of a pin in ps, or an empty string where no path is timed
proc pin_slack {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  if {$slack eq "" || abs($slack) > 1e20} { return "" }
  return $slack
}

# Time every register output with the nets buffered as the resizer will, and count the loads that it then drives.
# The buffers are taken out again and the resized cells get their masters back, so the design leaves unbuffered.
proc buffered_registers {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  estimate_parasitics -placement

  set registers {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set output [register_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [net_loads [$output getNet]] pins ports
    dict set registers [$inst getName] [list [pin_slack $output] [expr {[llength $pins] + [llength $ports]}]]
  }

  # Undo the trial buffering
  remove_buffers
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clone: $name was lost in the trial buffering"
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    set left [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : \
      "[$inst getName] ([[$inst getMaster] getName])"} }]
    error "clone: the trial buffering left [expr {[llength [$block getInsts]] - [dict size $masters]}] cells behind:\
      [lrange $left 0 4]"
  }
  estimate_parasitics -placement
  puts "clone: timed [dict size $registers] register outputs, $restored resized cells restored"
  return $registers
}

# Return the slack of a register from the trial buffering
proc trial_slack {registers name} {
  if {![dict exists $registers $name]} { return "" }
  lindex [dict get $registers $name] 0
}

# Return the worst of a list of slacks
proc worst_of {slacks} {
  set worst ""
  foreach slack $slacks {
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# Return the centre of a cell
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split loads by location until no group holds more than the limit. Each cut is a two-means split along the wider
# side of the group's box, at the point with the least sum of squared distances to the two means.
proc split_loads {loads limit {parts 1}} {
  if {[llength $loads] < 2 || ([llength $loads] <= $limit && $parts < 2)} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]

  # Find the cut from running sums
  set count [llength $sorted]
  set values [lmap load $sorted { expr {double([lindex $load $axis])} }]
  set total 0.0
  set total_square 0.0
  foreach value $values {
    set total [expr {$total + $value}]
    set total_square [expr {$total_square + $value * $value}]
  }
  set left 0.0
  set left_square 0.0
  set best_cut 1
  set best_cost ""
  for {set cut 1} {$cut < $count} {incr cut} {
    set value [lindex $values [expr {$cut - 1}]]
    set left [expr {$left + $value}]
    set left_square [expr {$left_square + $value * $value}]
    set right [expr {$total - $left}]
    set right_square [expr {$total_square - $left_square}]
    set cost [expr {$left_square - $left * $left / $cut + $right_square - $right * $right / ($count - $cut)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_cut $cut
    }
  }
  concat [split_loads [lrange $sorted 0 [expr {$best_cut - 1}]] $limit] \
    [split_loads [lrange $sorted $best_cut end] $limit]
}

# Return the mean point of a group of loads
proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
}

# Time the registers before cloning
set trial_before [buffered_registers $block]
set worst_slack [worst_of [lmap value [dict values $trial_before] { lindex $value 0 }]]
if {$worst_slack eq ""} {
  error "clone: no register output has a timed path"
}
puts "clone: worst register slack [format %.1f $worst_slack] ps"

# Set the timing rule. CLONE_SLACK_LIMIT in the environment, in ps, replaces the window around the worst slack with
# a fixed limit, for timing read after the pins are placed, where the worst slack of a port path says little about
# the registers inside.
set timing_limit [expr {$worst_slack + $timing_window}]
set timing_rule "within [format %.0f $timing_window] ps of the worst slack"
set report_rule "within [format %.0f $timing_window] ps of the\
  worst register slack ([format %.1f $worst_slack] ps)"
if {[info exists ::env(CLONE_SLACK_LIMIT)]} {
  set timing_limit $::env(CLONE_SLACK_LIMIT)
  set timing_rule "below [format %.0f $timing_limit] ps"
  set report_rule "below [format %.0f $timing_limit] ps (worst register\
  slack [format %.1f $worst_slack] ps)"
}

# Clone in passes, since a clone adds a load to the net of its D input, which another register may drive
set records {}
set failures {}
set buffer_trees {}
set clone_count 0
set clone_budget [expr {int($clone_share * [dict size $trial_before])}]
for {set pass 1} {$pass <= $pass_limit} {incr pass} {

  # Choose registers above the load limit, and in the first pass registers of high fanout by the timing rule
  set chosen {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set output [register_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [net_loads [$output getNet]] pins ports
    set loads [expr {[llength $pins] + [llength $ports]}]
    set name [$inst getName]
    set slack [trial_slack $trial_before $name]
    if {[dict exists $buffer_trees $name]} continue
    if {$loads > $copy_loads} {
      lappend chosen [list $name $inst limit]
    } elseif {$pass == 1 && $loads > $timing_fanout && $slack ne "" && $slack <= $timing_limit} {
      lappend chosen [list $name $inst timing]
    }
  }
  if {![llength $chosen]} break
  set chosen [lsort -index 0 $chosen]
  puts "clone: pass $pass, [llength [lsearch -all -index 2 $chosen limit]] registers above the load limit,\
    [llength [lsearch -all -index 2 $chosen timing]] of more than $timing_fanout loads $timing_rule"

  # Plan the copies of each register
  set plans {}
  set planned 0
  foreach entry $chosen {
    lassign $entry name original reason
    set master [$original getMaster]
    set output [register_output $original]
    lassign [net_loads [$output getNet]] pins ports
    set loads_before [expr {[llength $pins] + [llength $ports]}]
    if {![string match SDFH* [$master getName]]} {
      lappend failures "$name ([$master getName]) is no scan flop"
      continue
    }

    # Split the cell loads, keeping output ports on the original
    set loads [lmap iterm $pins { concat [list $iterm] [cell_centre [$iterm getInst]] }]
    set parts [expr {$reason eq "timing" ? 2 : 1}]
    set groups [split_loads $loads [expr {$copy_loads - [llength $ports]}] $parts]
    if {[llength $groups] > $copy_limit} {
      dict set buffer_trees $name [list $loads_before [llength $groups]]
      continue
    }
    lappend plans [list $name $original $reason $loads_before $groups]
    incr planned [expr {[llength $groups] - 1}]
  }

  # Stop where the clones would grow the registers by more than the budget
  if {$clone_count + $planned > $clone_budget} {
    lappend failures "pass $pass needs $planned more clones, over the budget of $clone_budget\
      ([format %.0f [expr {100 * $clone_share}]]% of the registers)"
    break
  }

  foreach plan $plans {
    lassign $plan name original reason loads_before groups
    set master [$original getMaster]
    set output [register_output $original]
    set net [$output getNet]

    # Leave the original the group nearest to it
    lassign [cell_centre $original] home_x home_y
    set distances [lmap group $groups {
      lassign [group_centre $group] x y
      expr {abs($x - $home_x) + abs($y - $home_y)}
    }]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set copies [list [list $original [lindex $groups $nearest]]]
    set groups [lreplace $groups $nearest $nearest]

    # Name clones after the register that the RTL holds
    set base [regsub {_clone[0-9]+$} $name ""]
    set net_base [regsub {_clone[0-9]+$} [$net getName] ""]
    set number 1
    foreach group $groups {
      while {[$block findInst ${base}_clone$number] ne "NULL" || [$block findNet ${net_base}_clone$number] ne "NULL"} {
        incr number
      }

      # Make the clone with the original's master and inputs, the scan input aside
      set clone [odb::dbInst_create $block $master ${base}_clone$number]
      set clone_net [odb::dbNet_create $block ${net_base}_clone$number]
      if {$clone eq "NULL" || $clone_net eq "NULL"} {
        lappend failures "${base}_clone$number or its net could not be made"
        break
      }
      foreach iterm [$original getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SI"} continue
        [$clone findITerm $pin_name] connect [$iterm getNet]
      }
      [$clone findITerm [[$output getMTerm] getName]] connect $clone_net

      # Move its loads over
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
      }

      # Place it at the centre of its loads
      lassign [group_centre $group] x y
      $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      lappend copies [list $clone $group]
      incr clone_count
    }
    lappend records [list $name $reason $pass $loads_before $copies]
  }
}

# Return where a net comes from: the register that the RTL holds, for a register or its clone, or else the net
proc net_origin {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      return [regsub {_clone[0-9]+$} [[$iterm getInst] getName] ""]
    }
  }
  return [$net getName]
}

# Check that every clone reads what its original reads. A later pass may have moved the original's D pin to a clone
# of the register that drives it, so nets are compared by origin.
foreach record $records {
  lassign $record name reason pass loads_before copies
  set original [lindex $copies 0 0]
  foreach copy [lrange $copies 1 end] {
    set clone [lindex $copy 0]
    foreach iterm [$original getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "SI"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" && $pin_name in {D CLK}} {
        lappend failures "$name has no net on $pin_name"
      } elseif {[net_origin [[$clone findITerm $pin_name] getNet]] ne [net_origin $net]} {
        lappend failures "[$clone getName] has $pin_name unconnected or on another net than $name"
      }
    }
  }
}

# Time the copies
set trial_after [buffered_registers $block]

# Check the loads of every register output with the scan input that the chains add, and those of the registers left
# to the resizer with its buffers
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set output [register_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set name [$inst getName]
  lassign [net_loads [$output getNet]] pins ports
  set loads [expr {[llength $pins] + [llength $ports] + $chain_loads}]
  if {[dict exists $buffer_trees $name]} {
    set loads [expr {[lindex [dict get $trial_after $name] 1] + $chain_loads}]
  }
  if {$loads > $load_limit} {
    lappend failures "$name drives $loads loads with its scan input, more than $load_limit"
  }
}

# Write the report
# Print a slack in ps, or untimed where no path reaches the pin
proc slack_text {slack} {
  if {$slack eq ""} { return "untimed" }
  format %.1f $slack
}

# Drop the escapes of the database's names, as the netlist and the equivalence checker spell them
proc plain {name} {
  string map {\\ {}} $name
}

set report_path [file join $::env(REPORTS_DIR) 3_clone.rpt]
set report [open $report_path w]
puts $report "Register cloning from placed timing"
puts $report ""
puts $report "A register is cloned when its output drives more than $copy_loads loads, which the scan chain raises to\
  $load_limit, or more than $timing_fanout loads with an output slack $report_rule."
puts $report "Slack is setup slack in ps at the register output, from placed parasitics with the nets buffered as the\
  resizer will."
puts $report ""
if {![llength $records] && ![dict size $buffer_trees] && ![llength $failures]} {
  puts $report "No register qualifies for cloning."
}
foreach record $records {
  lassign $record name reason pass loads_before copies
  set slack_before [trial_slack $trial_before $name]
  puts $report [plain $name]
  puts $report "  [expr {$reason eq "limit" ? "load limit" : "timing"}] in pass $pass, $loads_before loads,\
    slack before [slack_text $slack_before]"
  foreach copy $copies {
    set inst [lindex $copy 0]
    set copy_name [$inst getName]
    lassign [net_loads [[register_output $inst] getNet]] pins ports
    set box [$inst getBBox]
    set slack_after [trial_slack $trial_after $copy_name]
    puts $report [format "    %-72s loads %3d  at %7.2f %7.2f  slack after %s" [plain $copy_name] \
      [expr {[llength $pins] + [llength $ports]}] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [slack_text $slack_after]]
  }
}
dict for {name info} $buffer_trees {
  lassign $info loads_before groups
  puts $report [plain $name]
  set buffered_loads [lindex [dict get $trial_after $name] 1]
  puts $report "  left to the resizer: $loads_before loads would take $groups copies; $buffered_loads loads with its\
    buffers, slack [slack_text [trial_slack $trial_after $name]]"
}

# List the RTL's registers that have clones, under the names that the RTL gives them
if {[llength $records]} {
  puts $report ""
  puts $report "Registers of the RTL with clones:"
  foreach name [lsort -unique [lmap record $records { regsub {\$_[A-Z0-9_]+$} [plain [lindex $record 0]] "" }]] {
    puts $report "  $name"
  }
}
puts $report ""
puts $report "Registers cloned: [llength $records], clones added: $clone_count,\
  registers left to the resizer's buffers: [dict size $buffer_trees]"
puts $report "Worst register slack before [format %.1f $worst_slack] ps, after\
  [slack_text [worst_of [lmap value [dict values $trial_after] { lindex $value 0 }]]] ps"

if {[llength $failures]} {
  puts $report ""
  puts $report "Errors: [llength $failures]"
  foreach failure $failures {
    puts $report "  [plain $failure]"
  }
}
close $report
puts "clone: [llength $records] registers cloned, $clone_count clones added, report in $report_path"

# Stop on any error
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "clone: [plain $failure]"
  }
  error "clone: [llength $failures] errors, see $report_path"
}

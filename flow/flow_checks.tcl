# Flow result checks

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Check macros inside the die and clear of each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "fault macro_outside [$inst getName]"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "fault macro_not_fixed [$inst getName] [$inst getPlacementStatus]"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "fault macro_overlap [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      incr macro_faults
    }
  }
}
puts "check macros [llength $macros]"
puts "check macro_faults $macro_faults"

# Check every placed cell legal
set placement_faults [catch {check_placement -verbose} message]
puts "check placement_faults $placement_faults"

# Check supply pins on their nets and each grid in one piece
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr supply_faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "fault grid $net_name"
    incr supply_faults
  }
}
puts "check supply_faults $supply_faults"

# Count signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "fault unrouted [$net getName]"
    }
  }
}
puts "check unrouted_nets $unrouted"

# Count the router's violations from its last report
set violations 0
set report $::env(ROUTE_DRC_REPORT)
set handle [open $report r]
while {[gets $handle line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $handle
puts "check router_violations $violations"

# Time each mode at the slow and fast corner on the flow's extracted wires
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef $::env(FLOW_SPEF)
set mode $::env(CHECK_MODE)
# Count port budgets from the built clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  puts "check setup_slack_${mode}_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts "check hold_slack_${mode}_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
puts "check done"

# Slew repair by threshold

# Move the driver of each pin over its slew limit one threshold down at a time, in place, until the pin meets its
# limit. The cell keeps its footprint and every wire stays as routed. A change that breaks the hold floor is taken back.
proc slew_violators {} {
  set pins {}
  with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin limit]} {
      lappend pins [list $pin $limit]
    }
  }
  return $pins
}

set faster {R L L SL}
set slew_pins [slew_violators]
puts "power: [llength $slew_pins] pins over their slew limit before the slew repair"
set slew_changed 0
foreach entry $slew_pins {
  lassign $entry pin_name limit
  set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
  while {[get_property [get_pins $pin_name] slew_max] > $limit} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavour]} break
    set before [$inst getMaster]
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
    if {[worst_slack -min -corner fast] < $hold_floor} {
      $inst swapMaster $before
      break
    }
    incr slew_changed
  }
}
puts "power: slew repair made $slew_changed threshold changes, [sta::max_slew_violation_count] pins remain over their limit"

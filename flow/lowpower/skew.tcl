# Useful skew by the thresholds of clock leaf buffers and clock gates

# Return the buffer or clock gate that drives a register's clock pin, or an empty string
proc skew_leaf {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return 1 where a leaf clocks a port register, a register at the top whose name has no unit
proc skew_port_leaf {leaf} {
  set output [$leaf findITerm Y]
  if {$output eq "NULL"} { set output [$leaf findITerm GCLK] }
  foreach iterm [[$output getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string first . $name] < 0 && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set slower_twin {SL L L R}
set skewed 0
set skew_tried [dict create]
for {set step 1} {$step <= 60} {incr step} {
  set worst [worst_slack -max -corner slow]
  if {$worst >= $setup_margin} break
  set hold_limit [expr {min($hold_floor, [worst_slack -min -corner fast]) - 0.01}]
  set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set candidates {}
  set end_pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$end_pin ne "NULL" && $end_pin ne ""} {
    lappend candidates [skew_leaf [$end_pin getInst]] $slower_twin
  }
  set start_pin [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$start_pin ne "NULL" && $start_pin ne ""} {
    lappend candidates [skew_leaf [$start_pin getInst]] $faster
  }

  # Try each leaf once, and keep the first change that lifts the worst slack
  set kept 0
  foreach {leaf direction} $candidates {
    if {$leaf eq "" || [dict exists $skew_tried [$leaf getName]] || [skew_port_leaf $leaf]} continue
    dict set skew_tried [$leaf getName] 1
    set master [$leaf getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} continue
    if {![dict exists $direction $flavour]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_[dict get $direction $flavour]]
    if {$twin eq "NULL"} continue
    # The tap leaves are held from the tree builder and the repair, and may change threshold here
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $leaf swapMaster $twin
    $leaf setDoNotTouch $held
    set setup_now [worst_slack -max -corner slow]
    set hold_now [worst_slack -min -corner fast]
    if {$setup_now > $worst + 0.05 && $hold_now >= $hold_limit} {
      puts "power: clock leaf [$leaf getName] to [$twin getName], setup [format %.1f $worst] to\
        [format %.1f $setup_now] ps, hold [format %.1f $hold_now] ps"
      incr skewed
      set kept 1
      break
    }
    $leaf setDoNotTouch 0
    $leaf swapMaster $master
    $leaf setDoNotTouch $held
  }
  if {!$kept} break
}
puts "power: $skewed clock leaves changed threshold, setup [format %.1f [worst_slack -max -corner slow]] ps at SS,\
  hold [format %.1f [worst_slack -min -corner fast]] ps at FF"

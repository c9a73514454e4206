# Threshold recovery on the routed layout

set setup_margin $::env(POWER_SETUP_MARGIN)
set hold_margin $::env(POWER_HOLD_MARGIN)
set slew_ceiling $::env(POWER_SLEW_CEILING)
set report_path $::env(POWER_REPORT)

# Read both corners and the routed database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(POWER_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Extract the routed wires and give each corner the parasitics
source $::env(POWER_RC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(POWER_OUTPUT)].spef
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Time with the built tree and the port budgets counted from it
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Bring paths under the setup margin up to it by lower thresholds alone, which leave every wire as routed. Each
# round moves the cells of the failing paths one threshold down and keeps the change where hold still holds.
set setup_routed [worst_slack -max -corner slow]
set hold_routed [worst_slack -min -corner fast]
set hold_floor [expr {min($hold_margin, $hold_routed)}]

# Where asked, bring the pins over their slew limit under it by lower thresholds of their drivers
if {[info exists ::env(POWER_SLEW_REPAIR)] && $::env(POWER_SLEW_REPAIR)} {
  source [file join [file dirname [info script]] slew.tcl]
}
set faster {R L L SL}
set quickened 0
# Where asked, the capture flop of each such path moves down too, which shortens its setup time
set quicken_endpoints [expr {[info exists ::env(POWER_QUICKEN_ENDPOINTS)] && $::env(POWER_QUICKEN_ENDPOINTS)}]
for {set round 1} {$round <= 5 && [worst_slack -max -corner slow] < $setup_margin} {incr round} {
  set changed_now {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    if {$quicken_endpoints} {
      set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$endpoint ne "NULL" && $endpoint ne "" && [string match SDFH* [[[$endpoint getInst] getMaster] getName]]} {
        set flop_output [[$endpoint getInst] findITerm QN]
        if {$flop_output ne "NULL"} { lappend pins [sta::db_to_sta_pin $flop_output] }
      }
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $changed_now $name] || [$inst isDoNotTouch]} continue
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavour]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
      if {$twin eq "NULL"} continue
      dict set changed_now $name [$inst getMaster]
      $inst swapMaster $twin
    }
  }

  # Take back the changes on paths that now miss hold
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_floor] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $changed_now $name]} {
        [$iterm getInst] swapMaster [dict get $changed_now $name]
        dict unset changed_now $name
      }
    }
  }
  incr quickened [dict size $changed_now]
  puts "power: round $round, [dict size $changed_now] cells on late paths to a lower threshold, setup\
    [format %.1f [worst_slack -max -corner slow]] ps, hold [format %.1f [worst_slack -min -corner fast]] ps"
  if {![dict size $changed_now]} break
}
if {$quickened} {
  puts "power: $quickened cells to a lower threshold took setup from [format %.1f $setup_routed] to\
    [format %.1f [worst_slack -max -corner slow]] ps at SS"
}

# Where asked, skew the clock of the worst path by the threshold of a leaf buffer of the tree: a slower capture leaf
# or a faster launch leaf, kept only where the worst setup slack gains and hold keeps its floor. Leaves of the port
# registers keep theirs, since sign-off holds those registers to the mean arrival.
if {[info exists ::env(POWER_CLOCK_SKEW)] && $::env(POWER_CLOCK_SKEW)} {
  source [file join [file dirname [info script]] skew.tcl]
}

# Move cells to higher thresholds in place, which leaves every wire as routed
source [file join [file dirname [info script]] recover.tcl]

# Stop if a change took the wires off a net
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "power: $unrouted nets lost their wires in the threshold changes"
}

write_db $::env(POWER_OUTPUT)
puts "power: wrote $::env(POWER_OUTPUT)"

# SRAM clock pins, port budgets and repair

set block [ord::get_db_block]

# Collect the nets of the tree below a root, through clock buffers only, with the register clock pins on each
proc tree_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master_name]} {
        dict lappend leaves $net $inst
      }
    }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own beside the leaf buffer of its own root clock whose register lies
# nearest, fed from the same net, so that the SRAM is clocked with the registers around it and adds no load to
# their leaf
set sram_buffer 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  set pin_box [$pin getBBox]
  set sram_x [$pin_box xMin]
  set sram_y [$pin_box yMin]
  set best ""
  set best_distance 1e30
  dict for {net registers} [tree_leaves $root] {
    foreach register $registers {
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for [[$pin getInst] getName]"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq ""} {
    error "cts: leaf [$best getName] has no driver"
  }

  # Feed a macro's own clock gate from that net in place of a buffer
  set holder [$pin getInst]
  if {[string match ICG* [[$holder getMaster] getName]]} {
    $pin connect [[$leaf_buffer findITerm A] getNet]
    puts "cts: [$holder getName] fed beside [$leaf_buffer getName]"
    continue
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_[incr sram_buffer]]
  set clock_net [odb::dbNet_create $block sram_clock_[expr {$sram_buffer}]]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $sram_x $sram_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] clocked by [$buffer getName] beside [$leaf_buffer getName]"
}
global_connect

# Read the constraints again so that the port budgets count from the mean clock arrival of the built tree. The flow
# has unset SDC_FILE by now, so a release with constraints of its own names them in REPAIR_SDC.
set ::clock_tree_built 1
if {[info exists ::env(REPAIR_SDC)]} {
  read_sdc $::env(REPAIR_SDC)
} else {
  read_sdc $::env(DESIGN_DIR)/../constraints/coypu_rcb_flow.sdc
}
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired timing, which the stage's own report, written before this hook, does not show
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

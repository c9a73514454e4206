# Reset indication handshake ECO

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
puts "eco: step $step"

# Return the output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Return the net on a pin of a cell
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has nothing on $pin"
  }
  return [$iterm getNet]
}

# Return the cell that drives a net, and check its master
proc driver_cell {net pattern what} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "eco: nothing drives [$net getName], which should be $what"
  }
  set inst [$driver getInst]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName], which should be $what"
  }
  return $inst
}

# Find the one register whose name starts with a base name of the RTL
proc find_register {block base} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+$} $name -> stem] &&
        $stem eq $base} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers are named $base"
  }
  return [lindex $found 0]
}

# Count the inverters between a register's QN and a net, through buffers and inverters alone
proc inversions_from {net register} {
  set count 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$inst eq $register} { return $count }
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      incr count
    } elseif {![string match BUF* $master_name]} {
      break
    }
    set net [pin_net $inst A]
  }
  error "eco: [$net getName] is not a copy of [$register getName]"
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read and write lists of names, one a line
proc read_names {path} {
  set handle [open $path r]
  set text [string trim [read $handle]]
  close $handle
  if {$text eq ""} { return {} }
  split $text "\n"
}

proc write_names {path names} {
  set handle [open $path w]
  puts $handle [join $names "\n"]
  close $handle
}

# Report the worst slack of the design and at the data pins of the changed flops, at both corners
proc report_slacks {label pins} {
  set worst {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set slack ""
      foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] {
        set value [expr {[$path slack] * 1e12}]
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      dict set worst ${check}_$corner $slack
      puts [format "eco: %s, %s at the %s corner: design %.1f ps, changed flops %.1f ps" $label $check $corner \
        [worst_slack -$delay -corner $corner] $slack]
    }
  }
  return $worst
}

# Return the data and scan pins of the flops that the ECO adds or feeds anew
proc changed_ends {block} {
  set pins {}
  foreach name [read_names $::work/ends.txt] {
    lassign $name inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: $inst_name is missing from the layout"
    }
    lappend pins [sta::db_to_sta_pin [$inst findITerm $pin_name]]
  }
  return $pins
}

# Read both corners, the database, the flow's constraints and the wire models
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------------------------------------------
# Edit: add the owed flag, feed the indication and the arming from it, and place, clock and stitch the new flop
if {$step eq "edit"} {

  # Find the registers and the gates of release 1.4 that the change touches, and check their functions
  set indication [find_register $block u_registers.reset_indication]
  set armed [find_register $block u_registers.armed]
  set ack_sync [find_register $block u_registers.u_indication_ack_sync.stage_second]
  set distribution [find_register $block u_core_reset.distribution]
  set indication_inverted [pin_net $indication QN]
  set ack_inverted [pin_net $ack_sync QN]

  # Indication: D = A1 & A2 | B, with A1 the inverted acknowledge, A2 the indication and B the reset
  set hold_gate [driver_cell [pin_net $indication D] AO21x* "the indication's next state"]
  if {[pin_net $hold_gate A1] ne $ack_inverted} {
    error "eco: [$hold_gate getName] does not read the inverted acknowledge on A1"
  }
  set indication_level [pin_net $hold_gate A2]
  set level_inverter [driver_cell $indication_level INVx* "the indication"]
  if {[pin_net $level_inverter A] ne $indication_inverted} {
    error "eco: [$level_inverter getName] does not invert the indication's QN"
  }
  set reset [pin_net $hold_gate B]
  if {[inversions_from $reset $distribution] % 2 != 1} {
    error "eco: [$reset getName] is not the core reset"
  }

  # Arming: D = A1 & A2 & A3 | B1 & B2, with the inverted indication on one pin, which the inverted flag takes
  set arm_gate [driver_cell [pin_net $armed D] AO32x* "the arming's next state"]
  set arm_pin ""
  foreach pin {A1 A2 A3 B1 B2} {
    if {[pin_net $arm_gate $pin] eq $indication_inverted} { lappend arm_pin $pin }
  }
  if {[llength $arm_pin] != 1} {
    error "eco: [$arm_gate getName] reads the inverted indication on [llength $arm_pin] pins"
  }
  puts "eco: [string map {\\ {}} [$hold_gate getName]] sets the indication and\
    [string map {\\ {}} [$arm_gate getName]] the arming, with the inverted indication on $arm_pin"

  # Give the indication register the name that synthesis gives it now that it has no synchronous reset, since the
  # equivalence proof pairs registers by name
  set netlist_handle [open $::env(ECO_NETLIST) r]
  set netlist [read $netlist_handle]
  close $netlist_handle
  set names [lsort -unique [regexp -all -inline {u_registers\.reset_indication\$_[A-Z0-9_]+} $netlist]]
  if {[llength $names] != 1} {
    error "eco: the patched netlist names the indication register [llength $names] ways: $names"
  }
  set old_name [$indication getName]
  set new_name [lindex $names 0]
  if {$new_name ne $old_name} {
    if {[$block findInst $new_name] ne "NULL" || ![$indication rename $new_name]} {
      error "eco: $old_name cannot be renamed $new_name"
    }
    puts "eco: $old_name renamed $new_name"
  }
  write_names $work/renamed_cells.txt [expr {$new_name ne $old_name ? [list "$old_name $new_name"] : {}}]

  # Make the flag and its gates. The flag's QN holds the inverted flag, as synthesis maps it.
  set cells {
    {u_registers.indication_owed$_SDFFE_PP1P_ SDFHx1_ASAP7_75t_R}
    {u_registers.owed_level INVx1_ASAP7_75t_R}
    {u_registers.owed_kept OA21x2_ASAP7_75t_R}
    {u_registers.owed_next OR2x2_ASAP7_75t_R}
    {u_registers.indication_due OR2x2_ASAP7_75t_R}
    {u_registers.indication_held AND2x2_ASAP7_75t_R}
  }
  set added {}
  foreach entry $cells {
    lassign $entry name master_name
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
      error "eco: $name is in the layout already"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set new $name $inst
    lappend added $name
  }
  set owed [dict get $new {u_registers.indication_owed$_SDFFE_PP1P_}]

  # Remove the fillers and hold every cell of the start in place
  remove_fillers
  set start_status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    dict set start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental

  # Place the new cells beside the indication register, and legalize them into free sites
  lassign [cell_centre $indication] x y
  foreach name $added {
    set inst [dict get $new $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach name $added {
    lassign [cell_centre [dict get $new $name]] cell_x cell_y
    puts [format "eco: %s placed %.2f um from the indication register" $name \
      [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu)}]]
  }

  # Wire the flag: next = reset | owed & ~(indication & acknowledge)
  set touched [dict create $indication_inverted 1 $ack_inverted 1 $reset 1 $indication_level 1]
  set new_nets {}
  foreach {name pin} {owed_inverted QN owed_level Y owed_kept Y owed_next Y indication_due Y indication_held Y} {
    set source [expr {$name eq "owed_inverted" ? $owed : [dict get $new u_registers.$name]}]
    set net [odb::dbNet_create $block u_registers.${name}_output]
    [$source findITerm $pin] connect $net
    dict set nets $name $net
    dict set new_nets $net 1
  }
  set connections [list \
    u_registers.owed_level A [dict get $nets owed_inverted] \
    u_registers.owed_kept A1 $indication_inverted \
    u_registers.owed_kept A2 $ack_inverted \
    u_registers.owed_kept B [dict get $nets owed_level] \
    u_registers.owed_next A [dict get $nets owed_kept] \
    u_registers.owed_next B $reset \
    u_registers.indication_due A $reset \
    u_registers.indication_due B [dict get $nets owed_level] \
    u_registers.indication_held A $reset \
    u_registers.indication_held B $indication_level]
  foreach {name pin net} $connections {
    [[dict get $new $name] findITerm $pin] connect $net
  }
  [$owed findITerm D] connect [dict get $nets owed_next]

  # Feed the indication: D = ~acknowledge & (reset | owed) | reset & indication
  foreach {pin net} [list A2 [dict get $nets indication_due] B [dict get $nets indication_held]] {
    set iterm [$hold_gate findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict set touched $net 1
  }

  # Arm on the inverted flag in place of the inverted indication
  set iterm [$arm_gate findITerm $arm_pin]
  $iterm disconnect
  $iterm connect [dict get $nets owed_inverted]

  # Clock the flag from the indication register's leaf, with its scan enable, and stitch it into the chain right
  # after that register
  foreach pin {CLK SE} {
    set net [pin_net $indication $pin]
    [$owed findITerm $pin] connect $net
    dict set touched $net 1
  }
  set successors {}
  foreach iterm [$indication_inverted getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm getInst] eq $owed} continue
    if {($pin eq "SI" && [string match SDFH* $master_name]) || ($pin eq "D" && [string match DLL* $master_name])} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    error "eco: the indication register has [llength $successors] scan successors"
  }
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect [dict get $nets owed_inverted]
  [$owed findITerm SI] connect $indication_inverted
  puts "eco: the flag is stitched between the indication register and\
    [string map {\\ {}} [[$successor getInst] getName]]"

  # Destroy the wires of every net whose pins changed, and route those and the new nets globally
  set rerouted 0
  dict for {net value} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  dict for {inst status} $start_status {
    $inst setPlacementStatus $status
  }
  puts "eco: [llength $added] cells added, [dict size $new_nets] new nets, [dict size $touched] nets changed,\
    $rerouted wires destroyed"

  # Keep the names for the later steps
  write_names $work/added_cells.txt $added
  write_names $work/changed_nets.txt [lsort [lmap net [concat [dict keys $touched] [dict keys $new_nets]] { $net getName }]]
  write_names $work/ends.txt [list \
    [list [$owed getName] D] [list [$owed getName] SI] [list [$indication getName] D] [list [$armed getName] D] \
    [list [[$successor getInst] getName] [[$successor getMTerm] getName]]]
  estimate_parasitics -global_routing
  report_slacks "after the edit" [changed_ends $block]
  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT)"
  exit
}

# ------------------------------------------------------------------------------------------------------------------
# Route: detailed routing of the changed nets, around the wires of the start
if {$step eq "route"} {
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if {$violations} {
    error "eco: detailed route left $violations violations, see $work/route_drc.rpt"
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT)"
  exit
}

# ------------------------------------------------------------------------------------------------------------------
# Fill: fillers back into the rows, the supplies joined, timing on extracted wires and the report of the ECO
if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/$step.spef
  read_spef $work/$step.spef
  set worst [report_slacks "final" [changed_ends $block]]
  foreach {check corner} {setup slow hold fast} {
    if {[dict get $worst ${check}_$corner] < 0} {
      error "eco: the changed flops miss $check at the $corner corner"
    }
  }

  set report [open $::env(ECO_REPORT) w]
  puts $report "Reset indication handshake ECO on the routed 1.4 layout"
  puts $report ""
  puts $report "Cells added: [join [read_names $work/added_cells.txt] {, }]"
  puts $report "Nets changed or added, whose wires were routed again: [llength [read_names $work/changed_nets.txt]]"
  puts $report ""
  puts $report "Worst slack on extracted wires, at the data and scan pins of the changed flops and over the design (ps):"
  foreach corner {slow fast} {
    foreach check {setup hold} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      puts $report [format "  %-5s %-4s %8.1f %8.1f" $check $corner [dict get $worst ${check}_$corner] \
        [worst_slack -$delay -corner $corner]]
    }
  }
  close $report
  puts "eco: wrote $::env(ECO_REPORT)"

  write_db $::env(ECO_OUTPUT)
  write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
  puts "eco: wrote $::env(ECO_OUTPUT)"
  exit
}

error "eco: unknown step $step"

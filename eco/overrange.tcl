# Overrange flags ECO

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
puts "eco: step $step"

# Tell registers, cells with storage, buffers and inverters apart by master
proc is_register {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc is_storage {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]}
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Return the output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Return the output pin of a cell
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

# Return the input pins on a net
proc net_readers {net} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend readers $iterm }
  }
  return $readers
}

# Count the loads of a net as the fanout check does: input pins and output ports
proc net_loads {net} {
  set loads [llength [net_readers $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

# Return the centre of a cell in database units
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc span {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Drop the escapes of the database's names, as netlists and reports spell them
proc plain {name} {
  string map {\\ {}} $name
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

# Follow a net back through buffers and inverters to the cell or input port that drives it
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return {none} }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} { return [list cell $inst] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {none} }
  }
  return {none}
}

# Follow a net forward through buffers and inverters to the pins and output ports that read it
proc net_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [net_readers $net] {
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        set out [[cell_output $inst] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
    }
  }
  return $sinks
}

# Collect the scan flops of the core clock, through its buffers and clock gates, with the net at each clock pin,
# and the leaf nets of its tree that no clock gate stands above, with their flops
proc core_clock_flops {block} {
  set flops {}
  set leaves {}
  set todo [list [[$block findBTerm clk] getNet] 0]
  while {[llength $todo]} {
    set todo [lassign $todo net gated]
    foreach iterm [net_readers $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend todo [[$inst findITerm Y] getNet] $gated
      } elseif {[string match ICG* $master_name]} {
        lappend todo [[$inst findITerm GCLK] getNet] 1
      } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set flops $inst $net
        if {!$gated} { dict lappend leaves $net $inst }
      }
    }
  }
  return [list $flops $leaves]
}

# Collect the registers that an input port feeds or an output port reads, through buffers and inverters
proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk scan_en}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach sink [net_sinks $net] {
        if {![string match *dbBTerm* $sink]} { dict set registers [$sink getInst] 1 }
      }
    } else {
      lassign [net_source $net] kind inst
      if {$kind eq "cell"} { dict set registers $inst 1 }
    }
  }
  return $registers
}

# Tell whether a clock leaf holds a port register
proc port_leaf {sinks port_registers} {
  foreach sink $sinks {
    if {[dict exists $port_registers $sink]} { return 1 }
  }
  return 0
}

# Trace scan chain index from scan_in to scan_out, and return its flops
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen {}
  while {1} {
    set next {}
    foreach sink [net_sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[string match scan_out* [$sink getName]]} { lappend next [list port [$sink getName]] }
        continue
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {([string match SDFH* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D")} {
        lappend next [list cell $inst]
      }
    }
    if {[llength $next] != 1} {
      set names [lmap item $next { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]} }]
      error "eco: chain $index has [llength $next] successors after [llength $flops] flops: [join $names {, }]"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        error "eco: chain $index ends at $item"
      }
      return $flops
    }
    if {[dict exists $seen $item]} {
      error "eco: chain $index loops back to [$item getName]"
    }
    dict set seen $item 1
    if {[string match SDFH* [[$item getMaster] getName]]} {
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    } else {
      set net [[$item findITerm Q] getNet]
    }
  }
}

# Check the chains and return their lengths
proc chain_lengths {block} {
  set lengths {}
  for {set index 0} {$index < 8} {incr index} {
    lappend lengths [llength [trace_chain $block $index]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    error "eco: chain lengths $lengths differ by more than 10%"
  }
  return $lengths
}

# Hold every cell of the start where it stands, and return the state of each to restore
proc lock_start {block added} {
  set added_set {}
  foreach name $added {
    dict set added_set $name 1
  }
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $added_set [$inst getName]]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $status
}

proc unlock_start {status} {
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
}

# Return the timing pins of a list of instance and pin names
proc timing_pins {block ends} {
  set pins {}
  foreach end $ends {
    lassign $end name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

# Report the worst slack of the whole design and of the ends that the ECO added or changed at both corners, and
# return the latter as a dict
proc report_slacks {label pins} {
  set worst {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set design [expr {[worst_slack -$delay -corner $corner]}]
      set slack ""
      set end ""
      if {[llength $pins]} {
        foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] {
          set value [expr {[$path slack] * 1e12}]
          if {$slack eq "" || $value < $slack} {
            set slack $value
            set end [get_full_name [[$path path] pin]]
          }
        }
      }
      dict set worst ${check}_$corner $slack
      puts [format "eco: %s, %s at the %s corner: design %.1f ps, changed ends %s" $label $check $corner $design \
        [expr {$slack eq "" ? "untimed" : [format "%.1f ps (%s)" $slack $end]}]]
    }
  }
  return $worst
}

# Return the worst setup slack over the pins of a net that are not in a set of added cells, or an empty string
proc existing_slack {net added_set} {
  set worst ""
  foreach iterm [net_readers $net] {
    if {[dict exists $added_set [[$iterm getInst] getName]]} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Return the registers of a net of the patched netlist in the layout: the register itself and its clones, which
# hold the same value. Each must drive the net on its output.
proc register_outputs {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco: the layout has no scan flop $name, which the new unit reads"
  }
  set outputs {}
  foreach candidate [concat [list $inst] [lmap number {1 2 3 4 5 6 7 8} { $block findInst ${name}_clone$number }]] {
    if {$candidate eq "NULL"} continue
    set net [[$candidate findITerm QN] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL" || [$driver getInst] ne $candidate} {
      error "eco: the output of [$candidate getName] has no net that it drives"
    }
    lappend outputs $candidate
  }
  return $outputs
}

# Connect pins to the output of the nearest of a register's copies that stays within the load limit, and return
# its net
proc join_register {block candidates pins load_limit} {
  set sum_x 0.0
  set sum_y 0.0
  foreach end $pins {
    lassign [cell_centre [$block findInst [lindex $end 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set best ""
  foreach candidate $candidates {
    set net [[$candidate findITerm QN] getNet]
    if {[net_loads $net] + [llength $pins] > $load_limit} continue
    set cost [distance [cell_centre $candidate] $centre]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: [[lindex $candidates 0] getName] and its clones have no room for [llength $pins] more loads"
  }
  set net [[$best findITerm QN] getNet]
  foreach end $pins {
    lassign $end name pin
    [[$block findInst $name] findITerm $pin] connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------------------------------------------
# Netlist: find what to copy in the patched netlist
if {$step eq "netlist"} {

  # Read the patched netlist on its own, with the cell abstracts alone, which leaves the timing views out
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $lef_dir/$name.lef
  }
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(ECO_TOP)
  set block [ord::get_db_block]

  # Collect the new unit
  set copied {}
  foreach inst [$block getInsts] {
    if {[string match u_overrange.* [$inst getName]]} {
      dict set copied [$inst getName] inside
    }
  }
  if {![dict size $copied]} {
    error "eco: the patched netlist has no cell under u_overrange"
  }

  # Step back over buffers outside the unit, which carry the same signal
  proc resolve {net} {
    global copied
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} { return $net }
      set inst [$driver getInst]
      if {[dict exists $copied [$inst getName]] || ![is_buffer [$inst getMaster]]} { return $net }
      set net [[$inst findITerm A] getNet]
    }
    error "eco: no end to the buffers before [$net getName]"
  }

  # Follow each input back to an existing register or a port, and copy the gates on the way. Synthesis optimizes
  # across the module borders, so an inverter or a gate that the top shares may stand there.
  set sources {}
  set ports {}
  set todo [dict keys $copied]
  while {[llength $todo]} {
    set todo [lassign $todo name]
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set net [resolve $net]
      set net_name [$net getName]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
          error "eco: $net_name, read by $name, has no driver"
        }
        dict set ports $net_name [[lindex $bterms 0] getName]
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $copied $source_name]} continue
      set master [$source getMaster]
      if {[is_register $master]} {
        dict set sources $net_name $source_name
      } elseif {[is_storage $master]} {
        error "eco: $net_name, read by $name, comes from $source_name ([$master getName])"
      } else {
        dict set copied $source_name path
        lappend todo $source_name
      }
    }
  }

  # Find the flags: registers of the unit whose value reaches a register outside it, which must be one of the
  # status bits 6 to 9 of the response, one flag each
  set flags {}
  foreach name [dict keys $copied] {
    set inst [$block findInst $name]
    if {[dict get $copied $name] ne "inside" || ![is_register [$inst getMaster]]} continue
    set reached {}
    set seen {}
    set todo [list [[$inst findITerm QN] getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [net_readers $net] {
        set reader [$iterm getInst]
        if {[is_register [$reader getMaster]]} {
          if {![string match u_overrange.* [$reader getName]]} {
            lappend reached [plain [$reader getName]]
          }
          continue
        }
        if {[is_storage [$reader getMaster]]} {
          error "eco: $name reaches [$reader getName], which is no register"
        }
        lappend todo [[cell_output $reader] getNet]
      }
    }
    if {![llength $reached]} continue
    set reached [lsort -unique $reached]
    if {[llength $reached] != 1 || ![regexp {^u_registers\.response_data\[([6-9])\]\$} [lindex $reached 0] -> bit]} {
      error "eco: $name reaches [join $reached {, }], not one of the response bits 6 to 9"
    }
    dict set flags $name [list $bit [[[$inst findITerm QN] getNet] getName]]
  }
  set bits [lsort -unique [lmap value [dict values $flags] { lindex $value 0 }]]
  if {[dict size $flags] != 4 || [llength $bits] != 4} {
    error "eco: expected one flag on each of the response bits 6 to 9, found $flags"
  }

  # Write the cells to copy with their pins, the registers and ports behind their inputs, and the flags
  set path $work/cells.tcl
  set out [open $path w]
  puts $out "# Cells of the patched netlist to copy, from the netlist step of eco/overrange.tcl"
  puts $out "set eco_cells {"
  foreach name [lsort [dict keys $copied]] {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { set net [resolve $net] }
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $out "  [list [list $name [[$inst getMaster] getName] [dict get $copied $name] $pins]]"
  }
  puts $out "}"
  puts $out "set eco_sources [list $sources]"
  puts $out "set eco_ports [list $ports]"
  puts $out "set eco_flags [list $flags]"
  close $out

  set counts {inside 0 path 0}
  dict for {name kind} $copied {
    dict incr counts $kind
  }
  puts "eco: [dict get $counts inside] cells of u_overrange and [dict get $counts path] gates on the way from\
    existing registers, which read [dict size $sources] register outputs and [dict size $ports] ports"
  dict for {name flag} $flags {
    puts "eco: [plain $name] is read as status bit [lindex $flag 0]"
  }
  puts "eco: wrote $path"
  exit
}

# ------------------------------------------------------------------------------------------------------------------
# Layout steps: the database with the timing views of both corners and the flow's constraints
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
set load_limit 24

# ------------------------------------------------------------------------------------------------------------------
# Edit: copy the new unit, splice the status read, and place, clock and stitch the new flops
if {$step eq "edit"} {
  source $work/cells.tcl

  # Note the slack of the existing readers of every register output that the new logic reads, before the edit
  estimate_parasitics -global_routing
  set before {}
  dict for {net name} $eco_sources {
    foreach register [register_outputs $block $name] {
      set output [[$register findITerm QN] getNet]
      lappend before [list [$output getName] [existing_slack $output {}]]
    }
  }
  write_names $work/source_slack.txt $before

  # Take the fillers out and hold the start in place
  remove_fillers
  set start_status [lock_start $block {}]
  global_route -start_incremental

  # Name each copy as the patched netlist does. A gate of the top keeps its name where the layout has no such cell.
  set cell_name {}
  set masters {}
  set added {}
  foreach entry $eco_cells {
    lassign $entry name master_name kind pins
    set db_name $name
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
      if {$kind eq "inside"} {
        error "eco: $name is in the layout already"
      }
      set db_name overrange$name
      if {[$block findInst $db_name] ne "NULL" || [$block findNet $db_name] ne "NULL"} {
        error "eco: neither $name nor $db_name is free in the layout"
      }
    }

    # Take the scan twin of a flop, as the floorplan's swap does
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      set master_name SDFHx${size}_ASAP7_75t_$vt
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
      error "eco: $name is a $master_name, which has no scan twin"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name for $name"
    }
    dict set cell_name $name $db_name
    dict set masters $db_name $master
    lappend added $db_name
  }

  # Find the registers of the status read by their names in the RTL, without clones
  set registers {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match u_registers.* $name] || ![is_register [$inst getMaster]]} continue
    if {[regexp {_clone[0-9]+$} $name]} continue
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} {
      dict set registers $base $inst
    }
  }
  foreach base [list {u_registers.address_select[1]} u_registers.held_write {u_registers.decided_status[0]} \
                  {u_registers.decided_status[1]} {*}[lmap bit {6 7 8 9} { string cat "u_registers.response_data\[$bit\]" }]] {
    if {![dict exists $registers $base]} {
      error "eco: the layout has no register $base"
    }
  }
  set address [dict get $registers {u_registers.address_select[1]}]
  set write [dict get $registers u_registers.held_write]
  set decided_0 [dict get $registers {u_registers.decided_status[0]}]
  set decided_1 [dict get $registers {u_registers.decided_status[1]}]

  # Plan the splice of each response bit: new_D = old_D | select & flag, where select is the address of STATUS, a
  # read, and the OK status. Every register holds QN alone, so the address and the flag are inverted first.
  set splice {}
  lappend splice [list u_registers.overrange_address INVx1_ASAP7_75t_R \
    [list A [list register $address] Y [list net u_registers.overrange_address_output]]]
  lappend splice [list u_registers.overrange_select AND4x1_ASAP7_75t_R \
    [list A [list net u_registers.overrange_address_output] B [list register $write] C [list register $decided_0] \
      D [list register $decided_1] Y [list net u_registers.overrange_select_output]]]
  set responses {}
  dict for {flag_name flag} $eco_flags {
    lassign $flag bit flag_net
    set response [dict get $registers "u_registers.response_data\[$bit\]"]
    if {[$block findInst [$response getName]_clone1] ne "NULL"} {
      error "eco: [$response getName] has clones, which the splice would leave behind"
    }
    dict set responses $bit $response
    lappend splice [list u_registers.overrange_flag_$bit INVx1_ASAP7_75t_R \
      [list A [list net $flag_net] Y [list net u_registers.overrange_flag_${bit}_output]]]
    lappend splice [list u_registers.overrange_read_$bit AO21x1_ASAP7_75t_R \
      [list A1 [list net u_registers.overrange_select_output] A2 [list net u_registers.overrange_flag_${bit}_output] \
        B [list old_data $response] Y [list net u_registers.overrange_read_${bit}_output]]]
  }
  foreach entry $splice {
    lassign $entry name master_name
    if {[$block findInst $name] ne "NULL"} {
      error "eco: $name is in the layout already"
    }
    dict set masters $name [$db findMaster $master_name]
    lappend added $name
  }

  # Make the cells
  dict for {name master} $masters {
    if {[odb::dbInst_create $block $master $name] eq "NULL"} {
      error "eco: $name could not be made"
    }
  }

  # Gather the pins of every net to make or join. A net of the patched netlist that an existing register drives is
  # joined to that register's output in the layout; the clock port is left to the tree.
  set net_pins {}
  foreach entry $eco_cells {
    lassign $entry name master_name kind pins
    foreach {pin net} $pins {
      if {[dict exists $eco_ports $net]} {
        if {[dict get $eco_ports $net] ne "clk" || $pin ne "CLK"} {
          error "eco: $name reads the port [dict get $eco_ports $net] on $pin"
        }
        continue
      }
      dict lappend net_pins $net [list [dict get $cell_name $name] $pin]
    }
  }
  set splice_registers {}
  set old_data {}
  foreach entry $splice {
    lassign $entry name master_name pins
    foreach {pin target} $pins {
      lassign $target kind value
      switch $kind {
        net { dict lappend net_pins $value [list $name $pin] }
        register { dict lappend splice_registers $value [list $name $pin] }
        old_data { dict set old_data $value [list $name $pin] }
      }
    }
  }

  # Check that a copy drives every new net, and that a register of the layout drives every other input
  dict for {net pins} $net_pins {
    if {[dict exists $eco_sources $net]} continue
    set driven 0
    foreach end $pins {
      lassign $end name pin
      set mterm [[dict get $masters $name] findMTerm $pin]
      if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} { incr driven }
    }
    if {$driven != 1} {
      error "eco: $net has $driven drivers among the new cells"
    }
  }
  set source_registers {}
  dict for {net name} $eco_sources {
    if {[dict exists $net_pins $net]} {
      dict set source_registers $net [register_outputs $block $name]
    }
  }

  # Place each new cell at the mean of what it connects to, with the cells of the layout standing fixed
  set anchors {}
  set cell_nets {}
  dict for {net registers} $source_registers {
    dict set anchors $net [list [cell_centre [lindex $registers 0]]]
  }
  dict for {net pins} $net_pins {
    foreach end $pins {
      dict lappend cell_nets [lindex $end 0] $net
    }
  }
  dict for {register pins} $splice_registers {
    dict set anchors [$register getName] [list [cell_centre $register]]
    dict set net_pins [$register getName] {}
    foreach end $pins {
      dict lappend cell_nets [lindex $end 0] [$register getName]
    }
  }
  dict for {response end} $old_data {
    set driver [net_driver [[$response findITerm D] getNet]]
    dict set anchors [$response getName] [list [cell_centre $response] [cell_centre [$driver getInst]]]
    dict set net_pins [$response getName] {}
    dict lappend cell_nets [lindex $end 0] [$response getName]
  }
  set position {}
  for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach name $added {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [dict get $cell_nets $name] {
        set points [expr {[dict exists $anchors $net] ? [dict get $anchors $net] : {}}]
        foreach end [dict get $net_pins $net] {
          set other [lindex $end 0]
          if {$other ne $name && [dict exists $position $other]} {
            lappend points [dict get $position $other]
          }
        }
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set next $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
    set position $next
  }
  foreach name $added {
    if {![dict exists $position $name]} {
      error "eco: $name connects to nothing placed"
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [dict get $position $name] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # Legalize the new cells into free sites, the start standing locked
  detailed_placement
  set moved 0.0
  foreach name $added {
    set moved [expr {$moved + [distance [cell_centre [$block findInst $name]] [dict get $position $name]]}]
  }
  puts [format "eco: %d cells placed, %.2f um from their ideal places on average" [llength $added] \
    [expr {$moved / [llength $added] / $dbu}]]

  # Join the inputs of the copies to the registers of the layout. Where a register is cloned, the copy nearest to
  # the readers with room under the load limit takes them.
  set touched {}
  set new_nets {}
  dict for {net pins} $net_pins {
    if {![llength $pins]} continue
    if {[dict exists $source_registers $net]} {
      dict set touched [join_register $block [dict get $source_registers $net] $pins $load_limit] 1
      continue
    }
    # Rename a net whose name the layout already gives a net or a cell, since a netlist reader takes them as one
    set net_name $net
    if {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} {
      set net_name overrange$net
    }
    if {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} {
      error "eco: no free name for the net $net"
    }
    set db_net [odb::dbNet_create $block $net_name]
    if {$db_net eq "NULL"} {
      error "eco: the net $net_name could not be made"
    }
    foreach end $pins {
      lassign $end name pin
      set iterm [[$block findInst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      $iterm connect $db_net
    }
    dict set new_nets $db_net 1
  }
  dict for {register pins} $splice_registers {
    dict set touched [join_register $block [list $register] $pins $load_limit] 1
  }

  # Move each response bit's data input behind its splice gate
  dict for {bit response} $responses {
    set data [$response findITerm D]
    set old_net [$data getNet]
    $data disconnect
    lassign [dict get $old_data $response] name pin
    [[$block findInst $name] findITerm $pin] connect $old_net
    $data connect [$block findNet u_registers.overrange_read_${bit}_output]
    dict set touched $old_net 1
  }

  # Remove copies that drive nothing, such as gates whose only readers were gates of the status read
  set swept 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach name $added {
      set inst [$block findInst $name]
      set net [[cell_output $inst] getNet]
      if {[is_register [$inst getMaster]] || ($net ne "NULL" && [net_loads $net])} {
        lappend kept $name
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        dict unset new_nets $net
        odb::dbNet_destroy $net
      }
      incr swept
      set changed 1
    }
    set added $kept
  }
  puts "eco: $swept copies swept that drive nothing"

  # Collect the new flops
  set new_flops {}
  foreach name [lsort $added] {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
  }

  # Give each new flop the scan enable of the nearest leaf of the scan_en buffers that carries it true, two new
  # flops at most on a leaf
  set enable_leaves {}
  set todo [list [[$block findBTerm scan_en] getNet] 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    foreach iterm [net_readers $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend todo [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend todo [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SE"} {
        dict lappend enable_leaves $net [cell_centre $inst]
      }
    }
  }
  set enable_added {}
  foreach flop $new_flops {
    set here [cell_centre $flop]
    set best ""
    dict for {net points} $enable_leaves {
      if {[dict exists $enable_added $net] && [dict get $enable_added $net] >= 2} continue
      foreach point $points {
        set cost [distance $point $here]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
    [$flop findITerm SE] connect $best
    dict incr enable_added $best
    dict set touched $best 1
  }
  puts "eco: [llength $new_flops] new flops on [dict size $enable_added] leaves of scan_en"

  # Clock each new flop from the nearest leaf of the core clock's tree that holds no port register and no clock
  # gate above it, one new flop a leaf, so that no arrival at a port register moves and no leaf gains more than
  # one pin
  lassign [core_clock_flops $block] clock_flops clock_leaves
  set port_registers [port_registers $block]
  set clock_added {}
  foreach flop $new_flops {
    set here [cell_centre $flop]
    set best ""
    dict for {net sinks} $clock_leaves {
      if {[dict exists $clock_added $net] || [port_leaf $sinks $port_registers]} continue
      foreach sink $sinks {
        set cost [distance [cell_centre $sink] $here]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "eco: no leaf of the core clock is left for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    dict set clock_added $best 1
    dict set touched $best 1
    puts [format "eco: %s clocked from %s, %.1f um away" [plain [$flop getName]] [$best getName] \
      [expr {double($best_cost) / $dbu}]]
  }

  # List the links of the chains between two core clock flops, or from a scan input to one, leaving out a
  # synchronizer's first stage, which must stay right before the stage that it feeds
  set links {}
  dict for {flop net} $clock_flops {
    set si_net [[$flop findITerm SI] getNet]
    if {$si_net eq "NULL"} continue
    lassign [net_source $si_net] kind previous
    if {$kind eq "port"} {
      if {![string match scan_in* [$previous getName]]} continue
      set box [$previous getBBox]
      set previous_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {$kind eq "cell" && [dict exists $clock_flops $previous]} {
      lassign [net_source [[$flop findITerm D] getNet]] data_kind data_source
      if {$data_kind eq "cell" && $data_source eq $previous} continue
      set previous_point [cell_centre $previous]
    } else {
      continue
    }
    lappend links [list $flop $previous_point [cell_centre $flop]]
  }

  # Put each new flop into the link that it lengthens least, keeping the chain's order of QN to SI
  set used {}
  foreach flop $new_flops {
    set here [cell_centre $flop]
    set best ""
    foreach link $links {
      lassign $link next previous_point next_point
      if {[dict exists $used $next]} continue
      set cost [expr {[span $previous_point $here] + [span $here $next_point] - [span $previous_point $next_point]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $next
        set best_cost $cost
      }
    }
    dict set used $best 1
    set scan_input [$best findITerm SI]
    set si_net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $si_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $output
      dict set new_nets $output 1
    }
    $scan_input connect $output
    dict set touched $si_net 1
    puts [format "eco: %s stitched ahead of %s, %.1f um more chain" [plain [$flop getName]] [plain [$best getName]] \
      [expr {$best_cost / $dbu}]]
  }
  set lengths [chain_lengths $block]
  puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops: $lengths"

  # Destroy the wires of every net whose pins changed, and route those and the new nets globally
  set rerouted 0
  dict for {net value} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $new_nets] new nets, [dict size $touched] nets changed, $rerouted wires destroyed"

  # Keep the names of what the ECO added and changed, and of the timing ends it made or changed, for later steps
  unlock_start $start_status
  write_names $work/added_cells.txt $added
  set copied {}
  foreach name [dict values $cell_name] {
    if {[$block findInst $name] ne "NULL"} { lappend copied $name }
  }
  write_names $work/copied_cells.txt $copied
  write_names $work/changed_nets.txt [lsort [lmap net [concat [dict keys $touched] [dict keys $new_nets]] { $net getName }]]
  set ends {}
  foreach flop $new_flops {
    foreach pin {D SI SE} { lappend ends [list [$flop getName] $pin] }
  }
  dict for {bit response} $responses {
    lappend ends [list [$response getName] D]
  }
  dict for {next value} $used {
    lappend ends [list [$next getName] SI]
  }
  write_names $work/ends.txt $ends

  estimate_parasitics -global_routing
  report_slacks "after the edit" [timing_pins $block $ends]
  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT)"
  exit
}

# ------------------------------------------------------------------------------------------------------------------
# Repair: clocks of the new flops, then slew, capacitance, setup and hold on what the ECO added or changed alone
if {$step eq "repair"} {
  set added [read_names $work/added_cells.txt]
  set changed [read_names $work/changed_nets.txt]
  set ends [read_names $work/ends.txt]
  set start_status [lock_start $block $added]

  estimate_parasitics -global_routing
  report_slacks "before repair" [timing_pins $block $ends]
  set added_set {}
  foreach name $added {
    dict set added_set $name 1
  }
  global_route -start_incremental

  # Move the new pins on an existing register's output behind one buffer beside the register, where they cost the
  # existing readers over 2 ps and leave them under 40 ps. Synthesis reads most bits twice, and two pins with their
  # wire on a weak register took 20 ps from a recombiner path.
  set isolated 0
  foreach entry [read_names $work/source_slack.txt] {
    lassign $entry net_name slack_before
    set net [$block findNet $net_name]
    if {$slack_before eq "" || $net eq "NULL"} continue
    set slack [existing_slack $net $added_set]
    if {$slack eq "" || $slack_before - $slack <= 2.0 || $slack >= 40.0} continue
    set new_pins {}
    foreach iterm [net_readers $net] {
      if {[dict exists $added_set [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend new_pins $iterm
      }
    }
    if {![llength $new_pins]} continue
    set register [[net_driver $net] getInst]
    set name overrange_isolation_[incr isolated]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_output]
    foreach iterm $new_pins {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $name
    lappend changed $name
    dict set added_set $name 1
    puts [format "eco: %s isolated: its existing readers had %.1f ps, now %.1f ps" [plain [$register getName]] \
      $slack_before $slack]
  }
  detailed_placement
  puts "eco: $isolated register outputs isolated from the new pins"
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Leave every start cell and every net that the ECO did not change as it is, and the clock nets too. The output
  # of an existing register that the new logic reads stays as well: buffering it put an existing load behind a
  # buffer and took 11 ps from a recombiner path, so its only change is the one new pin.
  set changed_set {}
  foreach name $changed {
    dict set changed_set $name 1
  }
  set masters {}
  dict for {inst status} $start_status {
    $inst setDoNotTouch 1
    dict set masters $inst [$inst getMaster]
  }
  set clock_nets {}
  foreach net [dict values [lindex [core_clock_flops $block] 0]] {
    dict set clock_nets $net 1
  }
  set kept_outputs 0
  foreach net [$block getNets] {
    if {![dict exists $changed_set [$net getName]] || [$net getSigType] eq "CLOCK" || [dict exists $clock_nets $net]} {
      $net setDoNotTouch 1
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $added_set [[$driver getInst] getName]]} continue
    if {![is_register [[$driver getInst] getMaster]]} continue
    foreach iterm [net_readers $net] {
      if {[dict exists $added_set [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "SI"} {
        $net setDoNotTouch 1
        incr kept_outputs
        break
      }
    }
  }
  puts "eco: $kept_outputs outputs of existing registers that the new logic reads are kept as they are"

  # Repair limits, setup and hold. Pin swaps and gate clones stay off, so that the copies keep the logic and names
  # of the patched netlist.
  set names_before {}
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Check that no start cell changed and that every copy is still there
  set resized 0
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} { incr resized }
  }
  if {$resized} {
    error "eco: repair changed $resized cells of the start"
  }
  foreach name [read_names $work/copied_cells.txt] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: repair replaced $name, a copy of the patched netlist"
    }
  }

  # Take the new cells and nets into the lists
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} { lappend added [$inst getName] }
  }
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} { lappend changed [$net getName] }
  }
  set repair_cells [expr {[llength $added] - [llength [read_names $work/added_cells.txt]]}]
  puts "eco: repair added $repair_cells cells"
  report_slacks "after repair" [timing_pins $block $ends]

  # Clear the marks, and write the database with the lists
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  unlock_start $start_status
  write_names $work/added_cells.txt $added
  write_names $work/changed_nets.txt [lsort -unique $changed]
  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT)"
  exit
}

# ------------------------------------------------------------------------------------------------------------------
# Route: detailed routing of the changed nets, around the wires of the start
if {$step eq "route"} {
  set ends [read_names $work/ends.txt]
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if {$violations} {
    error "eco: detailed route left $violations violations, see $work/route_drc.rpt"
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  # Time the routed layout on extracted wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/$step.spef
  read_spef $work/$step.spef
  report_slacks "after routing" [timing_pins $block $ends]
  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT)"
  exit
}

# ------------------------------------------------------------------------------------------------------------------
# Fill: fillers back into the rows, the supplies joined, and the report of the ECO
if {$step eq "fill"} {
  set added [read_names $work/added_cells.txt]
  set changed [read_names $work/changed_nets.txt]
  set ends [read_names $work/ends.txt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set lengths [chain_lengths $block]

  # Time the layout on extracted wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/$step.spef
  read_spef $work/$step.spef
  set worst [report_slacks "final" [timing_pins $block $ends]]

  # Count the added cells by origin and kind
  set copies [llength [read_names $work/copied_cells.txt]]
  set splice [llength [lsearch -all -glob $added u_registers.overrange_*]]
  set isolation [llength [lsearch -all -glob $added overrange_isolation_*]]
  set repair [expr {[llength $added] - $copies - $splice - $isolation}]
  set kinds {}
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name is missing from the layout"
    }
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} kind
    dict incr kinds $kind
  }

  # Count the loads of the registers that the new unit reads, and the slew on the clock leaves it joined
  set most_loads 0
  set most_slew 0.0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} {
      set most_loads [expr {max($most_loads, [net_loads $net])}]
    }
  }
  lassign [core_clock_flops $block] clock_flops clock_leaves
  foreach name $added {
    set inst [$block findInst $name]
    if {![dict exists $clock_flops $inst]} continue
    foreach sink [dict get $clock_leaves [dict get $clock_flops $inst]] {
      set slew [get_property [sta::db_to_sta_pin [$sink findITerm CLK]] slew_max]
      set most_slew [expr {max($most_slew, $slew)}]
    }
  }

  # Write the report
  set report [open $::env(ECO_REPORT) w]
  puts $report "Overrange flags ECO on the routed 1.0 layout"
  puts $report ""
  puts $report "Cells added: [llength $added] ($copies copied from the patched netlist, $splice of the status read splice,\
    $isolation buffers that isolate register outputs, $repair added by repair)"
  foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "  %-12s %4d" $kind [dict get $kinds $kind]]
  }
  puts $report ""
  puts $report "Nets changed or added, whose wires were routed again: [llength $changed]"
  puts $report "Most loads on a register that the new unit reads: $most_loads"
  puts $report [format "Worst clock slew at the slow corner on the leaves of the new flops: %.1f ps" $most_slew]
  puts $report "Scan chains: [join $lengths {, }] flops"
  puts $report ""
  puts $report "Worst slack on extracted wires, at the ends that the ECO added or changed and over the design (ps):"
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

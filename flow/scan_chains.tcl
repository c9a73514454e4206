# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Follow a net up through buffers, inverters and clock gates to the port that drives it
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Follow a net through buffers and inverters to the pins that read it
proc net_readers {net} {
  set readers {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      } else {
        lappend readers $iterm
      }
    }
    if {[llength [$net getBTerms]]} { lappend readers port }
  }
  return $readers
}

# Follow a net back through buffers and inverters to its source, a port or a cell output
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {none} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list cell $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}

# Collect the scan flops with their clock port and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [root_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: [$inst getName] has a clock that no port drives"
  }
  set box [$inst getBBox]
  dict set flops $inst [list $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan: [dict size $flops] scan flops"

# Keep each synchronizer's first stage right before the stage that it feeds, so that the chain adds no reader
# to it and never ends on it. A first stage reads an asynchronous reset pin or another clock's flop, and feeds one
# flop alone.
set asynchronous_ports {rst_n ring_rst_n}
set next_stage {}
set first_stages 0
dict for {inst info} $flops {
  set clock [lindex $info 0]
  set source [net_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port"} {
    set foreign [expr {[lindex $source 1] in $asynchronous_ports}]
  } elseif {[lindex $source 0] eq "cell" && [dict exists $flops [lindex $source 1]]} {
    set foreign [expr {[lindex [dict get $flops [lindex $source 1]] 0] ne $clock}]
  } else {
    set foreign 0
  }
  if {!$foreign} continue
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} continue
  set readers [net_readers $out]
  if {[llength $readers] != 1 || [lindex $readers 0] eq "port"} continue
  set reader [lindex $readers 0]
  set follower [$reader getInst]
  if {[[$reader getMTerm] getName] ne "D" || ![dict exists $flops $follower]} continue
  if {[lindex [dict get $flops $follower] 0] ne $clock} continue
  dict set next_stage $inst $follower
  incr first_stages
}
puts "scan: $first_stages flops kept ahead of the stage they feed"

# Make units: a first stage with the stages behind it, or a lone flop
set followers [dict values $next_stage]
set units {}
dict for {inst info} $flops {
  if {$inst in $followers} continue
  set unit [list $inst]
  while {[dict exists $next_stage [lindex $unit end]]} {
    lappend unit [dict get $next_stage [lindex $unit end]]
  }
  lassign $info clock x y
  lappend units [list $x $y $clock $unit]
}

# Share the units out west to east in strips of equal length, one strip for each chain
set units [lsort -integer -index 0 $units]
set target [expr {double([dict size $flops]) / $chain_count}]
set chains {}
set chain {}
set length 0
set done 0
foreach unit $units {
  lappend chain $unit
  incr length [llength [lindex $unit 3]]
  if {$length >= ($done + 1) * $target - 0.5 && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr done
  }
}
lappend chains $chain

# Order each strip up its west half and down its east half
proc strip_order {units} {
  set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
  }
  concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]
}

# Remove a net that nothing reads, with the buffers and tie cell that drove it
proc drop_unread {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} return
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Connect a pin to a net, making the net if there is none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set index 0
set lengths {}
foreach chain $chains {
  set core {}
  set ring {}
  foreach unit [strip_order $chain] {
    if {[lindex $unit 2] eq "clk"} { lappend core $unit } else { lappend ring $unit }
  }

  # Start at scan_in
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set last_flop ""
  set last_clock ""
  set count 0
  # Put the ring clock's flops first, so that every chain ends on a core flop and scan_out, which both modes time
  # against clk, reads no other clock
  foreach unit [concat $ring $core] {
    set clock [lindex $unit 2]
    foreach inst [lindex $unit 3] {
      # Insert a lockup latch where the chain passes from one clock to the other
      if {$last_clock ne "" && $clock ne $last_clock} {
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$index]
        [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_${index}_q]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$last_flop getLocation]
        $latch setPlacementStatus PLACED
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN] scan_${index}_[incr count]]
      set last_flop $inst
      set last_clock $clock
    }
  }

  # End at scan_out, in place of its tie
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  drop_unread $old_net
  $port connect $previous
  lappend lengths $count
  puts "scan: chain $index has $count flops, [llength $ring] units on ring_clk"
  incr index
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops"
if {$longest > 1.1 * $shortest} {
  error "scan: chain lengths differ by more than 10%"
}

# Clock gates driven by the registers' own data
#
# Each line of $::env(GATING_LIST) names a group of flops that the RTL loads on every clock but whose value seldom
# changes. The group gets one integrated clock gate whose enable is high in a cycle in which some bit's next state
# differs from its present one: per bit an XNOR of D and QN (QN is the complement, so D equal to QN means a change),
# and an OR tree over the bits. A flop whose next state equals its present state keeps it with or without the edge,
# so the function is unchanged; the equivalence checks prove it with the gate read as an enable. The scan swap that
# follows puts each gate's test enable on scan_en, so that every chain shifts.

set db [ord::get_db]
set block [ord::get_db_block]

proc gating_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "gating: no cell $name"
  }
  return $master
}
set xnor_master [gating_master XNOR2x1_ASAP7_75t_R]
set gate_master [gating_master ICGx1_ASAP7_75t_R]
set ::gating_or_masters [dict create 2 [gating_master OR2x2_ASAP7_75t_R] 3 [gating_master OR3x1_ASAP7_75t_R] \
  4 [gating_master OR4x1_ASAP7_75t_R]]
set ::gating_or_pins {A B C D}

# Flops by the name that the list uses, without escapes
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ ""} [$inst getName]] $inst
  }
}

# The hook is sourced inside a procedure, so the procedures below read the cell tables as globals

# A new cell and net of a group, named after the group's unit so that unit reports count them there. A cell and a
# net never share a name, which netlist readers refuse.
proc gating_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "gating: cannot create $name"
  }
  return $inst
}
proc gating_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "gating: cannot create net $name"
  }
  return $net
}

# OR the nets of a list into one, four at a time, and return that net
proc gating_or {prefix nets} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    for {set start 0} {$start < [llength $nets]} {incr start 4} {
      set inputs [lrange $nets $start [expr {$start + 3}]]
      if {[llength $inputs] == 1} {
        lappend next [lindex $inputs 0]
        continue
      }
      set name ${prefix}_or${level}_[expr {$start / 4}]
      set inst [gating_inst [dict get $::gating_or_masters [llength $inputs]] $name]
      set name ${prefix}_any${level}_[expr {$start / 4}]
      foreach net $inputs pin [lrange $::gating_or_pins 0 [expr {[llength $inputs] - 1}]] {
        [$inst findITerm $pin] connect $net
      }
      set output [gating_net $name]
      [$inst findITerm Y] connect $output
      lappend next $output
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

set channel [open $::env(GATING_LIST) r]
set groups 0
set gated 0
set missing {}
set number 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set names [lassign $line group]
  set members {}
  foreach name $names {
    if {![dict exists $flops $name]} {
      lappend missing $name
      continue
    }
    lappend members [dict get $flops $name]
  }
  if {[llength $members] != [llength $names]} continue

  # Every flop of a group must hang on the same clock net, and that net must come straight from the clock port
  set clock_net [[[lindex $members 0] findITerm CLK] getNet]
  foreach inst $members {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      error "gating: [$inst getName] of $group is on another clock net than its group"
    }
  }
  if {[llength [$clock_net getBTerms]] == 0} {
    error "gating: the clock of $group does not come from a clock port ([$clock_net getName])"
  }

  set unit [lindex [split $group .] 0]
  if {$unit eq $group} {
    set unit top
  }
  set prefix ${unit}.data_gate_$number
  set changes {}
  set bit 0
  foreach inst $members {
    set data [[$inst findITerm D] getNet]
    set state [[$inst findITerm QN] getNet]
    if {$data eq "NULL" || $state eq "NULL"} {
      error "gating: [$inst getName] has no D or QN net"
    }
    set xnor [gating_inst $xnor_master ${prefix}_xnor_$bit]
    [$xnor findITerm A] connect $data
    [$xnor findITerm B] connect $state
    set change [gating_net ${prefix}_change_$bit]
    [$xnor findITerm Y] connect $change
    lappend changes $change
    incr bit
  }
  set enable [gating_or $prefix $changes]

  set gate [gating_inst $gate_master ${prefix}_cell]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable
  set gated_clock [gating_net ${prefix}_clock]
  [$gate findITerm GCLK] connect $gated_clock
  foreach inst $members {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated_clock
  }
  incr groups
  incr gated [llength $members]
  incr number
}
close $channel
if {[llength $missing]} {
  error "gating: [llength $missing] listed flops are not in the netlist, first [lrange $missing 0 4]"
}
if {$groups == 0} {
  error "gating: no group in $::env(GATING_LIST)"
}
puts "gating: $groups clock gates on their registers' own data, over $gated flops"

# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each rising-edge flop by its scan twin under the same name. SDFH, like DFFHQN, has only QN, so D and QN
# keep their nets and the stored value keeps its polarity while scan_en is low.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  $inst rename ${name}.unscanned
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Refuse a flop that the chains could not hold
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan twin"
  }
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

# Hold every clock gate open through its test enable while scan_en is high. A gate whose test enable the design ties
# low is a macro's clock gate, which scan_en holds closed through its enable, and keeps its tie.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set clock_gates {}
set closed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_net [[$inst findITerm SE] getNet]
  if {$test_net ne "NULL" && [tied_low $test_net]} {
    incr closed_gates
    continue
  }
  lappend clock_gates $inst
}
set gates 0
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] ne [$scan_enable getName]} {
    $test_enable disconnect
    drop_unread $old_net
  }
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: $swapped flops swapped to scan flops, $gates clock gates on scan_en"
if {$closed_gates} {
  puts "scan: $closed_gates macro clock gates keep their test enable tied low"
}

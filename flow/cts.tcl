# SRAM clock pins off the tree

# Take the SRAM clock pins off their nets, so that the tree builder balances the registers alone and the SRAMs are
# not clocked ahead of the logic that talks to them. Where a macro has a clock gate of its own, the gate is moved
# beside the macro's clock pin and its clock pin is taken off in place of the macro's.
set ::sram_clock_pins {}
set sram_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }

  # Find the macro's own clock gate, which drives nothing else
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    if {[llength [$net getITerms]] != 2} {
      error "cts: the clock gate [$gate getName] of [$inst getName] drives more than its macro"
    }
    if {[info exists ::env(MACRO_GATE_CELL)]} {
      set master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
      if {$master eq "NULL"} {
        error "cts: no cell $::env(MACRO_GATE_CELL)"
      }
      $gate swapMaster $master
    }
    set pin_box [$pin getBBox]
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "cts: the clock gate [$gate getName] has no clock"
    }
    incr sram_gates
  }

  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
if {$sram_gates} {
  puts "cts: $sram_gates of them through a clock gate beside the macro"
}

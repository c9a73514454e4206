# SRAM clock pins off the tree

# Take the SRAM clock pins off their nets, so that the tree builder balances the registers alone and the SRAMs are
# not clocked ahead of the logic that talks to them
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

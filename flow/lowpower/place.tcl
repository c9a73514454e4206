# Clones, scan chains and port buffers after global placement

# Hold the tie cells, which the cloning stage's trial buffering would otherwise copy to split their fanout, leaving
# tie cells that its undo does not take out
set tie_cells [get_cells -filter "ref_name =~ TIE*"]
set_dont_touch $tie_cells

# Clone registers from the placed timing, with the pins in place. Its trial buffering takes out every buffer, the
# port buffers that the placement has just inserted among them.
source [file join $::env(DESIGN_DIR) clone.tcl]
unset_dont_touch $tie_cells

# Stitch the chains with the clones in them
source [file join $::env(DESIGN_DIR) scan_chains.tcl]

# Buffer every port again, the scan ports with their chains now among them
buffer_ports

# Keep the scan port buffers, which the timing repair would otherwise take out of the short paths from scan_in
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set cells [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    error "place: [$bterm getName] has no port buffer of its own"
  }
  [lindex $cells 0] setDoNotTouch 1
  incr held
}
puts "place: $held scan port buffers held"

# Clones and scan chains after global placement

# Hold the port buffers, which the placement has just inserted, through the cloning stage's trial buffering,
# since it takes out every other buffer
set port_buffers [get_cells -quiet {input* output*}]
if {![llength $port_buffers]} {
  error "place: no port buffers found ahead of cloning"
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers held"

# Clone registers from the placed timing, with the pins in place
source [file join $::env(DESIGN_DIR) clone.tcl]
unset_dont_touch $port_buffers

# Stitch the chains with the clones in them
source [file join $::env(DESIGN_DIR) scan_chains.tcl]

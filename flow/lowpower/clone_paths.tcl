# Worst setup and hold paths through the cloned registers of a routed layout: their originals and the clones that the
# cloning stage added (named ORIGINAL_cloneN), timed at one corner on the flow's extracted wires with the func mode

foreach library $::env(CLONE_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(CLONE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLONE_SDC)
set_propagated_clock [all_clocks]

# Clones and the registers they copy
set registers [get_cells -filter "ref_name =~ SDFH*" *]
set originals [dict create]
set clones {}
foreach cell $registers {
  if {[regexp {^(.*)_clone[0-9]+$} [get_full_name $cell] -> original]} {
    dict set originals $original 1
    lappend clones $cell
  }
}
if {[llength $clones] == 0} {
  error "clone_paths: the layout has no clones"
}
set cloned {}
foreach cell $registers {
  if {[dict exists $originals [get_full_name $cell]]} {
    lappend cloned $cell
  }
}
if {[llength $cloned] != [dict size $originals]} {
  error "clone_paths: [dict size $originals] originals named by the clones, [llength $cloned] found"
}
puts "clone_paths: [llength $cloned] cloned registers, [llength $clones] clones"

# The outputs of all of them, and the worst slack at each, originals and clones apart
set outputs {}
foreach {kind cells} [list original $cloned clone $clones] {
  set worst 1e9
  set worst_name ""
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    lappend outputs $pin
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
      set worst_name [get_full_name $cell]
    }
  }
  puts [format "clone_paths: worst setup slack at the output of a %s %.1f ps, %s" $kind $worst $worst_name]
}

report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 1
report_checks -through $outputs -path_delay min -format full_clock_expanded -digits 1

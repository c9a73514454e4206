# Macro row along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]

# List the instances of one master in name order
proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { $block findInst $name }
}

# Give a macro's width in microns
proc width_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

# Find the macros by master
set banks [macros_of $block fakeram_256x64]
set tap_store [macros_of $block fakeram7_128x64]
set update_log [macros_of $block fakeram7_256x32]
if {[llength $banks] != 8 || [llength $tap_store] != 1 || [llength $update_log] != 1} {
  error "macros: expected 8 snapshot banks, one tap store and one update log, found\
    [llength $banks], [llength $tap_store] and [llength $update_log]"
}

# Pair the macros so that their pin edges (west in R0) face each other across one channel. The tap store and the
# update log form the fifth pair at the east end.
set pairs [list \
  [lrange $banks 0 1] [lrange $banks 2 3] pins [lrange $banks 4 5] [lrange $banks 6 7] \
  [list [lindex $tap_store 0] [lindex $update_log 0]]]

# Share the width left over by the macros between the five pin channels and the gap for the south pins
set back_space 2.0
set macro_width 0.0
foreach pair $pairs {
  if {$pair eq "pins"} continue
  foreach inst $pair { set macro_width [expr {$macro_width + [width_of $inst]}] }
}
set spare [expr {$core_x2 - $core_x1 - $macro_width - 3 * $back_space}]
set channel [expr {floor(0.7 * $spare / 5 / 0.054) * 0.054}]
set pin_gap [expr {$spare - 5 * $channel}]
puts "macros: pin channels [format %.2f $channel] um, south pin gap [format %.2f $pin_gap] um"

# Place the row from the west edge, flush with the core, with pins on the M4 tracks
set y [expr {ceil($core_y1 / 0.048) * 0.048}]
set x $core_x1
set space 0.0
foreach pair $pairs {
  if {$pair eq "pins"} {
    set x [expr {$x + $pin_gap}]
    set space 0.0
    continue
  }
  lassign $pair west east
  set x [expr {$x + $space}]
  place_macro -macro_name [$west getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation MY -exact
  set x [expr {$x + [width_of $west] + $channel}]
  place_macro -macro_name [$east getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation R0 -exact
  set x [expr {$x + [width_of $east]}]
  set space $back_space
}

# Fix the macros in place
foreach inst [concat $banks $tap_store $update_log] {
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] [$inst getOrient] at [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]"
}

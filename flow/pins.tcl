# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

# Find the gap in the south macro row, the widest space between two neighbouring macros
set edges {}
set macro_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
}
set edges [lsort -real -index 0 $edges]
set gap {0 0}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set start [lindex $left 1]
  set end [lindex $right 0]
  if {$end - $start > [lindex $gap 1] - [lindex $gap 0]} {
    set gap [list $start $end]
  }
}
lassign $gap gap_x1 gap_x2
puts "pins: south pins between [format %.2f $gap_x1] and [format %.2f $gap_x2] um"

# Take the subband and reference inputs in on the west edge, level with the main pipeline north of the macros
set pipeline_y1 [expr {$macro_top + 2.0}]
set pipeline_y2 [expr {$macro_top + 0.45 * ($height - $macro_top)}]
set reference_y2 [expr {$macro_top + 0.6 * ($height - $macro_top)}]
set_io_pin_constraint -region left:[format %.2f $pipeline_y1]-[format %.2f $pipeline_y2] \
  -pin_names {sb0_valid sb0_i[*] sb0_q[*] sb1_valid sb1_i[*] sb1_q[*]}
set_io_pin_constraint -region left:[format %.2f $pipeline_y2]-[format %.2f $reference_y2] \
  -pin_names {ref_strobe ref_data[*]}

# Send the output samples out on the east edge, level with the main pipeline
set_io_pin_constraint -region right:[format %.2f $pipeline_y1]-[format %.2f $pipeline_y2] \
  -pin_names {out_valid out_sample[*]}

# Put clocks, resets, the ring and scan in the gap of the macro row
set margin 1.0
set_io_pin_constraint -region bottom:[format %.2f [expr {$gap_x1 + $margin}]]-[format %.2f [expr {$gap_x2 - $margin}]] \
  -pin_names {clk ring_clk rst_n ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
    scan_en scan_in[*] scan_out[*]}

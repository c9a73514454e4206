# Setup budget of a routed layout at another clock

foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# Report every endpoint below the bar once, with its clock paths and the wire delay at each input pin
set bar $::env(BUDGET_BAR)
set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bar]
puts "budget: [llength $ends] endpoints below $bar ps"
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bar \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $::env(BUDGET_REPORT)
report_worst_slack -max -digits 1
report_tns -digits 1

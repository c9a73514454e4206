# Hand-off views of the routed block

set view $::env(VIEW)
set output $::env(VIEW_FILE)

# Load the routed block with the cells of one corner, so that each Liberty view holds that corner alone
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

if {$view eq "netlist"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output
  exit
}

# Time the block on its extracted wires, with the tree built and the port budgets from its mean clock arrival
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$view eq "spef"} {
  write_spef $output
} elseif {$view eq "liberty"} {
  set parasitics [file rootname $output].spef
  write_spef $parasitics
  read_spef $parasitics
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name $::env(VIEW_LIBRARY) $output
  file delete $parasitics
} else {
  error "views: unknown view $view"
}

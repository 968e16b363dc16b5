source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
# The timing model would fold the input driving cells into every arc, so the SDC is read without them.
# Each session loads one corner, so that each view holds that corner's own delays.
set ::env(SDC_NO_DRIVERS) 1
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is timed on its extracted wires and built tree, so that its views carry the tree's
# insertion delay, against which the top balances its own tree.
if {[info exists ::env(VIEW_EXTRACT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

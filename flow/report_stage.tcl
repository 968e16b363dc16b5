source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# PARASITICS
# Routed stages are extracted once and the result read into each corner, since a single extraction
# annotates only the first corner.
if {[info exists ::env(STAGE_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
} else {
  estimate_parasitics -placement
}
source $::env(FLOW_DIR)/stage_summary.tcl

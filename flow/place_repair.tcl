source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
# Setup only, on estimated wires and ideal clocks; hold waits for the clock tree.
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb

# The worst early path from one port of a level's routed database, timed on a sign-off SPEF with the
# level's constraints in one mode, as the view sessions time it, or with laypnr's defaults where
# VIEW_TIMING_TCL is empty.
foreach lib $::env(PATH_LIBS) { read_liberty $lib }
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
set ::env(SDC_MODE) $::env(PATH_MODE)
set ::clock_tree_built 1
source $::env(PATH_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEW_TIMING_TCL) ne ""} { source $::env(VIEW_TIMING_TCL) }

report_checks -path_delay min -from [get_ports $::env(PATH_FROM)] -fields {cap slew input_pins fanout} -digits 2

# Hook before global routing: the stage's hold repair mends only the ends under HOLD_SLACK_MARGIN.
# Without -hold_missed_only, laypnr's repair_timing also pads every end that meets the margin narrowly
# (RSZ-9495, "for coupling and variation"), a margin that no check of the project asks for.
# With ROUTE_SETUP_FAILING_ONLY set to 1, the stage's setup repair changes only cells of failing paths
# (-few_cells). Otherwise it sizes every cell for slack and area (RSZ-9969) and slows paths that met,
# down to the setup margin of 0.
# The ports' delay cells are resized first (flow/port_delay.tcl), so that a port that falls under the
# margin on the global routes keeps one cell.
source $::env(FLOW_DIR)/port_delay.tcl
rename repair_timing ::route_stage_repair_timing
proc repair_timing {args} {
  ::port_delay_cells
  if {[info exists ::env(ROUTE_SETUP_FAILING_ONLY)] && $::env(ROUTE_SETUP_FAILING_ONLY)} { lappend args -few_cells }
  ::route_stage_repair_timing {*}$args -hold_missed_only
}

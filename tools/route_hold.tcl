# Hook before global routing: the stage's hold repair mends only the ends under HOLD_SLACK_MARGIN.
# Without -hold_missed_only, laypnr's repair_timing also pads every end that meets the margin narrowly
# (RSZ-9495, "for coupling and variation"), a margin that no check of the project asks for.
# With ROUTE_SETUP_FAILING_ONLY set to 1, the stage's setup repair changes only cells of failing paths
# (-few_cells). Otherwise it sizes every cell for slack and area (RSZ-9969) and slows paths that met,
# down to the setup margin of 0.
rename repair_timing ::route_stage_repair_timing
proc repair_timing {args} {
  if {[info exists ::env(ROUTE_SETUP_FAILING_ONLY)] && $::env(ROUTE_SETUP_FAILING_ONLY)} { lappend args -few_cells }
  ::route_stage_repair_timing {*}$args -hold_missed_only
}

# Hook before global routing: the stage's hold repair mends only the ends under HOLD_SLACK_MARGIN.
# Without -hold_missed_only, laypnr's repair_timing also pads every end that meets the margin narrowly
# (RSZ-9495, "for coupling and variation"), a margin that no check of the project asks for.
rename repair_timing ::route_stage_repair_timing
proc repair_timing {args} {
  ::route_stage_repair_timing {*}$args -hold_missed_only
}

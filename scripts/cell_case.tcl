set case $::env(CELL_CASE)
set side $::env(CELL_SIDE)
set from $::env(CELL_FROM)
set to $::env(CELL_TO)
set edge $::env(CELL_EDGE)
set out_edge $::env(CELL_OUT_EDGE)

# CONSTRAINTS
# Every port is on an ideal virtual clock, so the arrival at the output is the cell's delay alone.
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition $::env(CELL_SLEW) [all_inputs]
set_load $::env(CELL_LOAD) [all_outputs]

# FIGURES
proc cell_arrival {delay_side} {
  set ends [find_timing_paths -path_delay $delay_side -${::edge}_from [get_ports $::from] -${::out_edge}_to [get_ports $::to]]
  if {![llength $ends]} {
    puts "cell case $::case $::side: FAIL, no $delay_side path from $::from to $::to"
    exit 1
  }
  sta::time_sta_ui [[lindex $ends 0] data_arrival_time]
}
set early [cell_arrival min]
set late [cell_arrival max]
file mkdir $::env(CELL_OUT)
set channel [open $::env(CELL_OUT)/$side.tsv w]
puts $channel [format "%s\t%.3f\t%.3f" $side $early $late]
close $channel
puts [format "cell case %s %s: %s %s -> %s %s min %.3f max %.3f" $case $side $from $edge $to $out_edge $early $late]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/filler_gaps.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fast [lindex $::env(CORNERS) end]
set margin $::env(HOLD_ECO_MARGIN)
set delay_cell $::env(HOLD_ECO_CELL)
define_process_corner -ext_model_index 0 X

proc extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/hold_eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

# Hold paths at the fast corner under the margin, worst first, one per endpoint
proc hold_paths {} {
  return [find_timing_paths -path_delay min -corner $::fast -slack_max $::margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
}

proc report_paths {label paths} {
  set channel [open $::env(REPORTS_DIR)/hold_eco_$label.txt w]
  foreach path $paths {
    set pin [get_property $path endpoint]
    puts $channel [format "%-60s hold %6.1f setup %6.1f" [get_full_name $pin] [get_property $path slack] \
      [get_property [find_timing_paths -to $pin -path_delay max] slack]]
  }
  puts $channel [format "worst hold %.1f setup %.1f" [worst_slack -min] [worst_slack -max]]
  close $channel
  puts "HOLD ECO $label: [llength $paths] endpoints under $::margin ps"
  puts [exec cat $::env(REPORTS_DIR)/hold_eco_$label.txt]
}

# ENDPOINTS
# The flow's repair ran on estimated wires, so the routed and extracted layout can miss hold by a few
# ps where it was repaired to the margin. Each such endpoint gets one delay cell ahead of its pin,
# where the setup slack at the slow corner leaves room for it.
extract before
set paths [hold_paths]
report_paths before $paths
set slew_before [sta::max_slew_violation_count]

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# NETLIST EDITS
global_route -start_incremental
set added {}
set touched {}
set index 0
foreach path $paths {
  set pin [get_property $path endpoint]
  set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
  if {$setup < 3 * $margin} {
    puts "HOLD ECO skipped [get_full_name $pin]: setup slack $setup ps"
    continue
  }
  set net [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_eco_$index \
    -net_name hold_eco_net_$index]
  lappend added [get_full_name $buffer]
  lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  incr index
}

# PLACEMENT
# Each delay cell goes beside the pin it drives.
set anchors {}
foreach name $added {
  set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
  lappend anchors $name [get_full_name [get_cells -of_objects $load]]
}
place_in_filler_gaps "HOLD ECO" $anchors

# A delay cell that legalization took far from its pin would need a repair of its own.
foreach {name load} $anchors {
  lassign [[$block findInst $name] getLocation] x y
  lassign [[$block findInst $load] getLocation] load_x load_y
  set distance [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]
  if {$distance > $::env(HOLD_ECO_REACH)} {
    error [format "delay cell %s stands %.1f um from its pin after legalization" $name $distance]
  }
}

# ROUTING
set rerouted [lsort -unique $touched]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/hold_eco_antennas.log

foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { error "net $name has no wire after detailed routing" }
}
puts "HOLD ECO nets rerouted [llength $rerouted]"

# FILL
filler_placement -prefix HOLD_ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# CHANGE COUNT
set moved 0
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved }
}
puts "HOLD ECO cells added [llength $added], start cells moved $moved (fillers included)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract after
report_paths after [hold_paths]
report_check_types -max_slew -max_capacitance -violators
set slew_after [sta::max_slew_violation_count]
puts "HOLD ECO slew violations before $slew_before, after $slew_after"
if {$slew_after > $slew_before} { error "the hold ECO added [expr {$slew_after - $slew_before}] slew violations" }

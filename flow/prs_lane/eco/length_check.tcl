source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/filler_gaps.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# TIMING OF THE CHANGED PATHS
# The offset-update endpoint stays in the list as the reference for the headroom kept there.
set endpoints {
  {u_leaf.wb_status\[0\]$_DFF_P_/D}
  {u_leaf.wb_status\[1\]$_DFF_P_/D}
  {u_leaf.wb_status\[2\]$_DFF_P_/D}
  {u_leaf.wb_done$_DFF_P_/D}
  {u_leaf.context_write$_DFF_P_/D}
  {u_extract.s6_end_offset\[1\]$_DFF_P_/D}
}

define_process_corner -ext_model_index 0 X

# A pin that a tie cell drives has no path, and reads as none.
proc endpoint_slack {pin delay corner} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
  if {$path eq ""} { return none }
  return [format %.1f [get_property $path slack]]
}

proc report_endpoints {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  set report $::env(REPORTS_DIR)/eco_timing_$label.rpt
  file delete $report
  set channel [open $::env(REPORTS_DIR)/eco_slack_$label.txt w]
  foreach pin $::endpoints {
    set setup [endpoint_slack $pin max $::slow]
    set hold [endpoint_slack $pin min $::fast]
    puts $channel [format "%-40s setup %7s hold %6s" $pin $setup $hold]
    report_checks -to [get_pins $pin] -path_delay max -corner $::slow -fields {slew cap fanout} -digits 1 >> $report
    report_checks -to [get_pins $pin] -path_delay min -corner $::fast -fields {slew cap} -digits 1 >> $report
  }
  puts $channel [format "worst setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
  close $channel
  report_check_types -max_slew -max_capacitance -violators
  puts "ECO slack $label:"
  puts [exec cat $::env(REPORTS_DIR)/eco_slack_$label.txt]
}

report_endpoints before

# START POSITIONS
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# OBJECTS
# Bit 18 of the tree carry is this transition's overrun compare, and the leaf cycle is 2 x TREE_LEVELS + 4
# (stage 12 at four levels). Its register, like every flop here, gives only the inverted output.
set tree_levels [expr {[info exists ::env(ECO_TREE_LEVELS)] ? $::env(ECO_TREE_LEVELS) : 4}]
set hit_register [format {u_tree.carry_q\[%d\]\[18\]$_DFF_P_} [expr {2 * $tree_levels + 4}]]
set hit_n [get_nets -of_objects [get_pins $hit_register/QN]]

proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

proc input_net {cell port} {
  return [get_nets -of_objects [get_pins [get_full_name $cell]/$port]]
}

# The base ends a parse through one net, the inverted end, which the done flag reads through an
# inverter and the context RAM write through an AND with the valid bit. The compare joins the done
# flag ahead of its inverter and the write on the valid side, because the write is the lane's worst
# setup path.
proc master_of {cell} { get_property [get_lib_cells -of_objects $cell] name }

set done_inverter [driver_of {u_leaf.wb_done$_DFF_P_/D}]
set write_gate [driver_of {u_leaf.context_write$_DFF_P_/D}]
set not_end [input_net $done_inverter A]
set write_valid_pin ""
foreach port {A B} {
  if {[get_full_name [input_net $write_gate $port]] ne [get_full_name $not_end]} {
    set write_valid_pin [get_pins [get_full_name $write_gate]/$port]
  }
}
if {![string match INV* [master_of $done_inverter]] || ![string match AND2* [master_of $write_gate]]
    || [llength $write_valid_pin] != 1} {
  error "the end of the parse is not built as in the base netlist"
}

set tie [driver_of {u_leaf.wb_status\[2\]$_DFF_P_/D}]
if {![string match TIELO* [master_of $tie]]} {
  error "status bit 2 is not tied low in the base netlist"
}

# NETLIST EDITS
global_route -start_incremental
set touched [list [get_full_name $hit_n] [get_full_name $not_end]]
set added {}

# AND with the inverted compare ahead of some loads
proc gate_ahead {name loads source} {
  make_net $name
  set net [get_nets $name]
  set gate ${name}_gate
  make_instance $gate AND2x2_ASAP7_75t_R
  foreach pin $loads {
    disconnect_pin $source $pin
    connect_pin $net $pin
  }
  connect_pin $source [get_pins $gate/A]
  connect_pin $::hit_n [get_pins $gate/B]
  connect_pin $net [get_pins $gate/Y]
  lappend ::added $gate
  lappend ::touched [get_full_name $source] $name
}

foreach bit {0 1} {
  set pin [get_pins "u_leaf.wb_status\\\[$bit\\\]\$_DFF_P_/D"]
  gate_ahead eco_status$bit $pin [get_nets -of_objects $pin]
}
gate_ahead eco_not_end [get_pins [get_full_name $done_inverter]/A] $not_end
gate_ahead eco_write $write_valid_pin [get_nets -of_objects $write_valid_pin]

set tie_net [get_nets -of_objects [get_pins [get_full_name $tie]/L]]
delete_instance $tie
delete_net $tie_net
make_net eco_hit
set hit [get_nets eco_hit]
make_instance eco_hit_inverter INVx2_ASAP7_75t_R
connect_pin $hit_n [get_pins eco_hit_inverter/A]
connect_pin $hit [get_pins eco_hit_inverter/Y]
connect_pin $hit [get_pins {u_leaf.wb_status\[2\]$_DFF_P_/D}]
lappend added eco_hit_inverter
lappend touched eco_hit

# The compare's register lies about 70 um west of the leaf logic and 135 um from status bit 2, and
# its own output left that run at 0.44 ns of slew at SS. A buffer beside the register drives the new
# loads instead.
make_net eco_hit_n
set hit_far [get_nets eco_hit_n]
make_instance eco_hit_buffer BUFx4_ASAP7_75t_R
foreach pin [get_pins -of_objects $hit_n -filter "direction == input"] {
  if {[string match eco_* [get_full_name [get_cells -of_objects $pin]]]} {
    disconnect_pin $hit_n $pin
    connect_pin $hit_far $pin
  }
}
connect_pin $hit_n [get_pins eco_hit_buffer/A]
connect_pin $hit_far [get_pins eco_hit_buffer/Y]
lappend added eco_hit_buffer
lappend touched eco_hit_n

# PLACEMENT
# Each new gate goes beside the pin it drives, the buffer beside its driver, and the rest of each gap
# is filled again at the end.
set anchors {}
foreach name $added {
  if {$name eq "eco_hit_buffer"} {
    set anchor [get_cells $hit_register]
  } else {
    set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
    set anchor [get_cells -of_objects $load]
  }
  lappend anchors $name [get_full_name $anchor]
}
place_in_filler_gaps ECO $anchors

# ROUTING
set rerouted [lsort -unique $touched]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.log

foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { error "net $name has no wire after detailed routing" }
}
puts "ECO nets rerouted [llength $rerouted] ([join $rerouted { }])"

# FILL
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

# CHANGE COUNT
set moved 0
set removed {}
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[$inst getLocation] ne $place} {
    incr moved
  }
}
puts "ECO cells added [llength $added] ([join $added { }]), start cells moved $moved"
puts "ECO cells removed [llength $removed] ([join $removed { }])"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_endpoints after

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.rpt

# SUMMARY
proc ::stage_count {counts kind} { expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0} }
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set cells 0
set area 0.0
set counts {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach {kind pattern} {scan_flops SDF* clock_gates ICG* slvt *_SL} {
    if {[string match $pattern $name]} { dict incr counts $kind }
  }
}
set summary [list \
  "stage $::env(STAGE)" \
  "cells $cells" \
  "cell_area_um2 [format %.1f $area]" \
  "scan_flops [::stage_count $counts scan_flops]" \
  "clock_gates [::stage_count $counts clock_gates]" \
  "slvt_pct [format %.1f [expr {100.0 * [::stage_count $counts slvt] / max($cells, 1)}]]" \
  "setup_wns_ps [format %.1f [worst_slack -max]]" \
  "setup_tns_ps [format %.1f [total_negative_slack -max]]" \
  "hold_wns_ps [format %.1f [worst_slack -min]]" \
  "hold_tns_ps [format %.1f [total_negative_slack -min]]"]
set channel [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

# PATHS
report_checks -path_delay max -corner $slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner $fast -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Congested gcells left after the last incremental route, from its congestion report.
set overflow 0
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach line [split [read $channel] \n] {
    if {[regexp {congestion:(\d+)} $line -> amount]} { incr overflow $amount }
  }
  close $channel
}
set ::stage_notes [list "overflow $overflow"]
set ::env(STAGE) 5_1_grt
source $::env(FLOW_DIR)/stage_summary.tcl

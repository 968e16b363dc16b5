source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE).spef }
set_propagated_clock [all_clocks]

# PATH GROUPS
# The arbiter's inputs start the paths that the ECO changes. The pick also reaches the grant, entry
# select, tenant and count registers, which end them.
set starts [dict create \
  backlog {g_lane*.u_buffer.backlog*} \
  entry_count {g_lane*.u_buffer.available_q*} \
  pointer {u_arbiter.last_q*}]
set ends [dict create \
  grant {u_arbiter.grant*} \
  tenant {grant_tenant_q*} \
  entry_select {data_select_q* meta_select_q*}]

set report [open $::env(PATHS_REPORT) w]
puts $report "stage $::env(STAGE)"
foreach {start pattern} $starts {
  set from [get_cells $pattern]
  foreach {end end_pattern} [concat $ends any {}] {
    set to [expr {$end eq "any" ? {} : [list -to [get_pins [lmap cell $end_pattern { string cat $cell /D }]]]}]
    foreach {check corner} {max WC min BC} {
      set paths [find_timing_paths -path_delay $check -corner $corner -from $from {*}$to]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $report "$start $end [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack"
    }
  }
}
close $report

report_checks -path_delay max -corner WC -from [get_cells {g_lane*.u_buffer.backlog* g_lane*.u_buffer.available_q*}] \
  -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner BC -from [get_cells {g_lane*.u_buffer.backlog* g_lane*.u_buffer.available_q*}] \
  -digits 1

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

# CLOCK TREE
# Latency and skew over the register clock pins of each clock at each corner, counted as the port budgets
# count them, with macros and clock gates left out.
set tree_built 0
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} { set tree_built 1 }
}
set register_mean {}
if {$tree_built} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set latencies [dict values $pins]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend summary "clock_${name}_${corner}_latency_ps [format %.1f $mean]" \
        "clock_${name}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]"
      dict set register_mean $name $corner $mean
    }
  }

  # Macro clock pins against the mean of the registers: a lead is a positive figure.
  source $::env(PNR_PROCS_TCL)
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      foreach corner $::env(CORNERS) {
        lassign [::clock_pin_early_arrival $pin $corner] clock early
        if {$clock ne "" && [dict exists $register_mean $clock $corner]} {
          dict lappend leads $corner [expr {[dict get $register_mean $clock $corner] - $early}]
        }
      }
    }
  }
  dict for {corner values} $leads {
    lappend summary "macro_clock_lead_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]]"
  }
}
if {[info exists ::stage_notes]} { lappend summary {*}$::stage_notes }
set channel [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

# PATHS
report_checks -path_delay max -corner $slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner $fast -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

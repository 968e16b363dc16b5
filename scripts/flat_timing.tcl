set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set runs $::env(CHECK_RUNS)
set out $::env(CHECK_OUT)
set levels {prs_lane prs_merge prs_top}
set top prs_top
set check_name "flat timing $mode $corner"
source [file join [file dirname [info script]] load_levels.tcl]

# CONSTRAINTS
# The top's SDC for the mode, with the clock tree taken as built. The SRAMs sit inside the lanes, whose own
# SDC gives them twice the cells' derate, so that derate is set here as well. Placed stand-ins have no
# tree, so their clocks stay ideal and the port budgets count from the clock edge.
set ideal [expr {[info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS)}]
set ::env(SDC_MODE) $mode
set ::clock_tree_built [expr {!$ideal}]
source constraints/prs_top.sdc
set srams [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
if {$ideal} {
  puts "$check_name: note, clocks are ideal"
} else {
  set_propagated_clock [all_clocks]
}

# REPORT
# Setup is judged at SS and hold at FF.
set check [dict get {SS setup FF hold} $corner]
set min_max [dict get {setup max hold min} $check]
report_checks -path_delay $min_max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/${mode}_$corner.rpt
# Paths to the pins named in CHECK_REPORT_TO, in full, for tracing a difference from a level's own timing
file delete $out/${mode}_${corner}_traced.rpt
if {[info exists ::env(CHECK_REPORT_TO)]} {
  foreach pin $::env(CHECK_REPORT_TO) {
    report_checks -path_delay $min_max -to [get_pins $pin] -format full_clock_expanded -fields {slew capacitance input_pins} \
      -digits 2 >> $out/${mode}_${corner}_traced.rpt
  }
}
set worst [sta::worst_slack -$min_max]
set total [sta::total_negative_slack -$min_max]
set ends [sta::endpoint_violation_count $min_max]
set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
puts [format "flat timing: %s %s at %s: worst slack %.1f ps, total negative %.1f ps, %d endpoints failing, %s" \
        $mode $check $corner $worst $total $ends $verdict]
exit [expr {$worst < 0}]

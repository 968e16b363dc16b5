set level $::env(CLOCK_LEVEL)
set corner $::env(CHECK_CORNER)
set runs $::env(CHECK_RUNS)
set out $::env(CHECK_OUT)
set levels [expr {$level eq "prs_top" ? {prs_lane prs_merge prs_top} : [list $level]}]
set top $level
set check_name "clock report $level $corner"
source [file join [file dirname [info script]] load_levels.tcl]

# CONSTRAINTS
# With CLOCK_SLEW the level's clock ports are driven as its parent drives them, as its views are timed:
# no driving cells, and on each clock port the transition that CLOCK_SLEW gives (in the views' form:
# view corner, then clock and ps) at the view corner CLOCK_VIEW_CORNER.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SLEW)]} { set ::env(SDC_NO_DRIVERS) 1 }
source constraints/$level.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SLEW)]} {
  set slews [dict get $::env(CLOCK_SLEW) $::env(CLOCK_VIEW_CORNER)]
  foreach clock [all_clocks] {
    set slew [dict get $slews [get_name $clock]]
    set_input_transition $slew [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
    puts "$check_name: [get_name $clock] driven at $slew ps of transition, without a driving cell"
  }
}

# SINKS
# Flops are grouped by the partition that holds them. Clock gates are no sinks of the tree and SRAMs are
# listed apart, because the tree builder gives them a tree of their own.
set groups {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  if {[string match ICG* $master]} continue
  set name [get_full_name $instance]
  set partition [expr {[regexp {^(u_lane\d|u_merge)/} $name -> block] ? $block : "own"}]
  set kind [expr {[string match fake* $master] ? "SRAM" : "flop"}]
  dict lappend groups "$partition $kind" $pin
}
if {![dict size $groups]} {
  puts "$check_name: FAIL, no register clock pin found"
  exit 1
}

# LATENCY
# The latency of a pin is the mean of its early and late arrival of the rising clock edge. Pins are
# counted under the clock that reaches them. The latest late arrival is kept as well, since a timing
# view's max_clock_tree_path gives that one.
proc rise_arrival {pin} {
  sta::with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $report -> clock early late]} { return "" }
  list $clock [expr {($early + $late) / 2.0}] $late
}

set failed 0
set latencies {}
set lates {}
dict for {key pins} $groups {
  set unread 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} { incr unread; continue }
    lassign $arrival clock value late
    dict lappend latencies [list {*}$key $clock] $value
    dict lappend lates [list {*}$key $clock] $late
  }
  if {$unread} {
    puts "$check_name: FAIL, $unread [lindex $key 1] clock pins of [lindex $key 0] have no arrival"
    set failed 1
  }
}

set table [open $out/clock_${level}_$corner.txt w]
puts $table [format "%-10s %-6s %-6s %-6s %7s %9s %9s %9s %9s %9s" partition kind clock corner sinks min_ps mean_ps max_ps \
               spread_ps late_ps]
set means {}
foreach key [lsort [dict keys $latencies]] {
  lassign $key partition kind clock
  set values [dict get $latencies $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$kind eq "flop" && $clock eq "clk"} { dict set means $partition $mean }
  set line [format "%-10s %-6s %-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $partition $kind $clock $corner [llength $values] \
              $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}[dict get $lates $key]]]
  puts $table $line
  puts "clock report $level: $line"
}
foreach check {setup hold} {
  sta::with_output_to_variable report [list report_clock_skew -$check -digits 1]
  set skews [regexp -all -inline {Clock (\S+)\n.*?\n\s*(-?[\d.]+) \S+ skew} $report]
  if {![llength $skews]} {
    puts "$check_name: FAIL, no $check skew could be read"
    set failed 1
  }
  foreach {-> clock skew} $skews {
    puts $table "skew $corner $check $clock $skew ps"
    puts "clock report $level: $corner $check skew of $clock between registers joined by a path, clock gates included, $skew ps"
  }
}

# BALANCE BETWEEN PARTITIONS
# The port budgets of the partitions leave 50 ps for the skew between partitions, so the mean clk latencies
# of the lanes', the merge's and the top's own flops must lie within 50 ps of each other. A top whose
# links allow less sets CLOCK_SPAN_LIMIT from its link report, a limit (ps) for each corner.
set span_limit 50
if {[info exists ::env(CLOCK_SPAN_LIMIT)]} { set span_limit [dict get $::env(CLOCK_SPAN_LIMIT) $corner] }
if {$level eq "prs_top"} {
  set partitions {own u_lane0 u_lane1 u_lane2 u_lane3 u_merge}
  if {[lsort [dict keys $means]] ne $partitions} {
    puts "$check_name: FAIL, clk flops found in [lsort [dict keys $means]], not in each of $partitions"
    set failed 1
  }
  set values [dict values $means]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set verdict [expr {$spread > $span_limit ? "FAIL" : "pass"}]
  if {$spread > $span_limit} { set failed 1 }
  puts $table [format "balance %s %.1f ps across %s" $corner $spread [dict keys $means]]
  puts [format "clock report %s: %s mean latencies of the partitions span %.1f ps (at most %s), %s" \
          $level $corner $spread $span_limit $verdict]
}
close $table
exit $failed

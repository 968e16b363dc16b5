set level $::env(COMPARE_LEVEL)
set corner $::env(CHECK_CORNER)
set side $::env(COMPARE_SIDE)
set run $::env(COMPARE_RUN)
set out $::env(CHECK_OUT)
set check_name "views compare $level $corner $side"

proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

# INPUTS
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
set inputs [list $netlist]
if {$side eq "partition"} { lappend inputs $spef } else { lappend inputs $::env(COMPARE_VIEW) }
foreach file [concat $inputs $::env(CHECK_LIBS)] {
  if {![file readable $file]} { fail "missing $file" }
}
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

# DESIGN
# The partition is its routed netlist on sign-off's parasitics. The view stands as the only cell of a
# wrapper with the partition's ports, each port wired straight to the pin of the same name.
if {$side eq "partition"} {
  read_verilog $netlist
  link_design $level
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} else {
  read_liberty $::env(COMPARE_VIEW)
  set source [open $netlist]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
      break
    }
  }
  close $source
  if {![llength $declarations]} { fail "no port of $level found in $netlist" }
  set wrapper $out/${level}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_wrapper ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
  foreach port $declarations { puts $channel "  [lindex $port 0] [lindex $port 1][lindex $port 2];" }
  puts $channel "  $level u_view ([join [lmap port $declarations { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
}

# CONSTRAINTS
# The level's flow constraints, which the views are written from, with sign-off's input drivers. Every
# port is then timed from the clock edge at the clock port, without uncertainty, so that its slack
# gives the figure itself.
set ::clock_tree_built 1
source constraints/$level.sdc
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk}} { lappend data_inputs $port }
}
unset_input_delay $data_inputs
unset_output_delay [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set period [sta::time_sta_ui [$clock period]]

set figures [open $out/${level}_${corner}_$side.tsv w]
proc figure {kind name value} {
  puts $::figures [format "%s\t%s\t%.2f" $kind $name $value]
}

# CLOCK INSERTION
# Earliest and latest arrival of the rising clock edge at the partition's register and macro clock
# pins, against the view's min and max clock tree path added to the arrival at its clock pin.
sta::with_output_to_variable report { report_clock_latency -include_internal_latency -clock clk -digits 3 }
set rise [string range $report [string first "rise -> rise" $report] end]
if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $rise -> early late]} {
  fail "no clock latency could be read:\n$report"
}
set failed 0
if {$side eq "view" && ![string match "*internal clock latency*" $rise]} {
  puts "$check_name: FAIL, the view has no clock tree path"
  set failed 1
} else {
  figure insertion_min clk $early
  figure insertion_max clk $late
}

# PORTS
# A path end lives only until the next search, so each search hands back its number at once.
proc worst {side what args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return "" }
  sta::time_sta_ui [[lindex $ends 0] $what]
}
foreach port $data_inputs {
  set name [get_full_name $port]
  set setup [worst max slack -from $port]
  set hold [worst min slack -from $port]
  if {$setup eq "" || $hold eq ""} {
    figure unconstrained $name 0
    continue
  }
  figure input_setup $name [expr {$period - $setup}]
  figure input_hold $name [expr {-$hold}]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set late [worst max data_arrival_time -to $port]
  set early [worst min data_arrival_time -to $port]
  if {$late eq "" || $early eq ""} {
    figure unconstrained $name 0
    continue
  }
  figure output_max $name $late
  figure output_min $name $early
}
close $figures
puts "$check_name: [llength $data_inputs] inputs and [llength [all_outputs]] outputs written"
exit $failed

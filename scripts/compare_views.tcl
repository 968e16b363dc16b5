set level $::env(COMPARE_LEVEL)
set corner $::env(CHECK_CORNER)
set side $::env(COMPARE_SIDE)
set run $::env(COMPARE_RUN)
set out $::env(CHECK_OUT)
set check_name "views compare $level $corner $side"

# With COMPARE_MODE the ports keep the budgets of the level's SDC in that mode, as the chip will time them,
# and each port's setup and hold slack is the figure. Every side but the view is the routed netlist.
# The level's SDC sets a variable mode of its own when it is sourced, so this one has another name.
set compare_mode [expr {[info exists ::env(COMPARE_MODE)] ? $::env(COMPARE_MODE) : ""}]
set block_libs [expr {[info exists ::env(COMPARE_BLOCK_LIBS)] ? $::env(COMPARE_BLOCK_LIBS) : ""}]
set on_netlist [expr {$side ne "view"}]

proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

# INPUTS
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
set inputs [list $netlist]
if {$on_netlist} {
  lappend inputs $spef {*}$block_libs
} else {
  lappend inputs $::env(COMPARE_VIEW)
  if {$compare_mode ne ""} { lappend inputs $::env(COMPARE_CLOCKS) }
}
foreach file [concat $inputs $::env(CHECK_LIBS)] {
  if {![file readable $file]} { fail "missing $file" }
}
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

# REFERENCE ARRIVALS
# The chip counts the port budgets from the early and late clock arrival at the level's reference
# register that the hand-off gives for each clock, mode and corner.
set arrivals {}
if {$side eq "view" && $compare_mode ne ""} {
  set table [open $::env(COMPARE_CLOCKS)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] row_level clock row_mode row_corner pin early late
    if {$row_level eq $level && $row_mode eq $compare_mode && $row_corner eq $corner} { lappend arrivals $clock [list $early $late] }
  }
  close $table
  if {![llength $arrivals]} { fail "no reference arrival of $level in mode $compare_mode at $corner in $::env(COMPARE_CLOCKS)" }
}

# DESIGN
# The partition is its routed netlist on sign-off's parasitics. The view stands as the only cell of a
# wrapper with the partition's ports, each port wired straight to the pin of the same name.
if {$on_netlist} {
  foreach lib $block_libs { read_liberty $lib }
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
  # Two registers a clock stand for the chip's own, clocked at the reference arrival through a buffer
  # whose delay is assigned below. The timer counts the view's clock pin as a register too, and with two
  # of them that pin is never the one nearest the mean.
  foreach {clock arrival} $arrivals {
    puts $channel "  wire ${clock}_mean;"
    puts $channel "  BUFx2_ASAP7_75t_R u_${clock}_insertion (.A($clock), .Y(${clock}_mean));"
    foreach copy {a b} {
      puts $channel "  DFFHQNx1_ASAP7_75t_R u_${clock}_register_$copy (.CLK(${clock}_mean), .D(1'b0));"
    }
  }
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
}

# CONSTRAINTS
# The level's flow constraints, which the views are written from, or with COMPARE_MODE its constraints
# in that mode, with sign-off's input drivers in both. With COMPARE_SDC the netlist reads that file in
# their place.
set ::clock_tree_built 1
if {$compare_mode ne ""} {
  set ::env(SDC_MODE) $compare_mode
  foreach {clock arrival} $arrivals {
    set_assigned_delay -cell -from u_${clock}_insertion/A -to u_${clock}_insertion/Y [lindex $arrival 1]
  }
}
if {$on_netlist && [info exists ::env(COMPARE_SDC)]} {
  if {![file readable $::env(COMPARE_SDC)]} { fail "missing $::env(COMPARE_SDC)" }
  source $::env(COMPARE_SDC)
} else {
  source constraints/$level.sdc
}
set_propagated_clock [all_clocks]

# The buffer's early and late delay are set so that, after the clock's driving cell and the derates of
# the SDC, the registers see the table's arrivals.
foreach {clock arrival} $arrivals {
  lassign $arrival early late
  set pin [get_pins u_${clock}_insertion/A]
  set in_early [get_property $pin arrival_min_rise]
  set in_late [get_property $pin arrival_max_rise]
  if {![string is double -strict $in_early] || ![string is double -strict $in_late]} {
    fail "no arrival of $clock at its reference buffer"
  }
  set register [get_pins u_${clock}_register_a/CLK]
  set unit_early [expr {([get_property $register arrival_min_rise] - $in_early) / [lindex $arrival 1]}]
  set unit_late [expr {([get_property $register arrival_max_rise] - $in_late) / [lindex $arrival 1]}]
  set_assigned_delay -cell -min -from u_${clock}_insertion/A -to u_${clock}_insertion/Y [expr {($early - $in_early) / $unit_early}]
  set_assigned_delay -cell -max -from u_${clock}_insertion/A -to u_${clock}_insertion/Y [expr {($late - $in_late) / $unit_late}]
  set reached [list [get_property $register arrival_min_rise] [get_property $register arrival_max_rise]]
  if {abs([lindex $reached 0] - $early) > 0.05 || abs([lindex $reached 1] - $late) > 0.05} {
    fail "the reference register of $clock is clocked at $reached, not at $arrival"
  }
}

set figures [open $out/${level}_[expr {$compare_mode ne "" ? "${compare_mode}_" : ""}]${corner}_$side.tsv w]
proc figure {kind name value} {
  puts $::figures [format "%s\t%s\t%.2f" $kind $name $value]
}

# A path end lives only until the next search, so each search hands back its number at once.
proc worst {side what args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return "" }
  sta::time_sta_ui [[lindex $ends 0] $what]
}

# PORT SLACKS
if {$compare_mode ne ""} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  foreach {ports direction} [list $data_inputs -from [all_outputs] -to] {
    foreach port $ports {
      set name [get_full_name $port]
      set setup [worst max slack $direction $port]
      set hold [worst min slack $direction $port]
      if {$setup eq "" && $hold eq ""} {
        figure untimed $name 0
        continue
      }
      if {$setup ne ""} { figure setup $name $setup }
      if {$hold ne ""} { figure hold $name $hold }
    }
  }
  close $figures

  # Every endpoint's worst path that starts or ends at a port, in the rows of sign-off's timing table, so
  # that a port's slack is read from both tables alike
  if {$on_netlist} {
    set table [open $out/${level}_${compare_mode}_${corner}_${side}_ends.tsv w]
    foreach path_side {max min} {
      foreach end [sta::find_timing_paths -path_delay $path_side -group_path_count 10000000] {
        set pin [$end pin]
        set start [get_property $end startpoint]
        if {![$pin is_top_level_port] && ![$start is_top_level_port]} continue
        puts $table [join [list slack $path_side [$end check_role] [$pin is_top_level_port] \
          [format %.6f [expr {[sta::time_sta_ui [$end slack]] / 1000.0}]] [get_full_name $pin] [get_full_name $start]] \t]
      }
    }
    close $table
  }

  # Paths of the ports named in COMPARE_REPORT, for reading a difference
  if {[info exists ::env(COMPARE_REPORT)]} {
    set report $out/${level}_${compare_mode}_${corner}_$side.rpt
    foreach name $::env(COMPARE_REPORT) {
      set port [get_ports $name]
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach path_side {max min} {
        report_checks -path_delay $path_side $direction $port -format full_clock_expanded -digits 2 >> $report
      }
    }
  }
  puts "$check_name: mode $compare_mode, [llength $data_inputs] inputs and [llength [all_outputs]] outputs written"
  exit 0
}

# PORT FIGURES
# Every port is timed from the clock edge at the clock port, without uncertainty, so that its slack
# gives the figure itself.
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

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set runs $::env(CHECK_RUNS)
set out $::env(CHECK_OUT)
set levels {prs_lane prs_merge prs_top}
set top prs_top
set check_name "link paths $mode $corner"

proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

# DESIGN
# Every level's routed netlist on its sign-off parasitics, as flat timing loads them.
source [file join [file dirname [info script]] load_levels.tcl]

# CONSTRAINTS
# Flat timing's: the top's SDC in the mode, the lanes' SRAM derate and the clock tree as built. Setup is
# timed at SS and hold at FF.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
source constraints/prs_top.sdc
set srams [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
set_propagated_clock [all_clocks]
set check [dict get {SS setup FF hold} $corner]
set min_max [dict get {setup max hold min} $check]

# CLOCK EDGE AND UNCERTAINTY
# The uncertainty is read back from the constraints as the timer holds them. A link path runs from a
# rising clk edge to the next one at setup and to the same one at hold, so a multicycle path or an
# uncertainty on pins would make the figures below wrong and ends the session.
set written $out/paths_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set uncertainty ""
while {[gets $channel line] >= 0} {
  if {[string match "set_multicycle_path *" $line]} { fail "the constraints hold a multicycle path: $line" }
  if {![string match "set_clock_uncertainty *" $line]} continue
  if {![regexp {^set_clock_uncertainty -(setup|hold) (-?[\d.]+) (\S+)$} $line -> kind value clock]} {
    fail "unreadable line of $written: $line"
  }
  if {$kind eq $check && $clock eq "clk"} { set uncertainty $value }
}
close $channel
if {$uncertainty eq ""} { fail "no $check uncertainty of clk in $written" }
set clock [get_clocks -quiet clk]
if {$clock eq ""} { fail "no clock clk" }
set period [sta::time_sta_ui [$clock period]]
set edge [expr {$check eq "setup" ? $period : 0.0}]

# CLOCK ARRIVALS
# The arrival of the rising clock edge at a register's clock pin, early or late. Every path of the pin
# must give the same figure, so a pin reached by a second clock ends the session.
proc clock_arrival {pin min_max} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} { lappend arrivals [sta::time_sta_ui [[$iterator next] arrival]] }
    $iterator finish
  }
  if {![llength $arrivals]} { fail "no $min_max arrival of the clock at [get_full_name $pin]" }
  if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > 0.001} {
    fail "the clock pin [get_full_name $pin] has $min_max arrivals [join $arrivals {, }]"
  }
  return [lindex $arrivals 0]
}

# PARTITION LATENCIES
# The mean of the early and late arrival over each partition's flops, as the clock report takes it, with
# clock gates and SRAMs left out. A pin's paths hold arrivals only once the whole design is timed, which
# the worst slack forces.
sta::worst_slack -$min_max
set sums {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(u_lane\d|u_merge)/} [get_full_name $pin] -> partition]} continue
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  dict lappend sums $partition [expr {([clock_arrival $pin min] + [clock_arrival $pin max]) / 2.0}]
}
set means {}
foreach partition {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
  if {![dict exists $sums $partition]} { fail "no flop of $partition" }
  set values [dict get $sums $partition]
  dict set means $partition [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set table [open $out/paths_${mode}_$corner.tsv w]
puts $table [join [list session $mode $corner $check [format %.3f $period] [format %.3f $uncertainty]] \t]
dict for {partition mean} $means {
  puts $table [join [list mean $partition [llength [dict get $sums $partition]] [format %.3f $mean]] \t]
}
set reports [open $out/paths_${mode}_$corner.rpt w]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

# LINK AND CREDIT PATHS
# The worst paths through each group of sending pins, up to four into each endpoint. A path must leave
# the sending partition by a pin of the group and enter the receiving one by a pin of its own group.
# A path end lives only until the next search, so each group is written at once.
set rows 0
set start_time [clock seconds]
foreach lane {0 1 2 3} {
  foreach {direction from to} [list link u_lane$lane/link_* u_merge/link${lane}_* credit u_merge/link${lane}_credit u_lane$lane/link_credit] {
    set sender [lindex [split $from /] 0]
    set receiver [lindex [split $to /] 0]
    set sources [get_pins -quiet $from -filter "direction == output"]
    set sinks [get_pins -quiet $to -filter "direction == input"]
    if {![llength $sources] || ![llength $sinks]} { fail "no pins $from to $to" }

    # Each leaf pin on a group pin's net inside its partition names the group pin.
    set exits {}
    set entries {}
    foreach {pins prefix side} [list $sources $sender exits $sinks $receiver entries] {
      foreach pin $pins {
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
          set other [$iterator next]
          if {[$other is_leaf] && [string match "$prefix/*" [get_full_name $other]]} {
            dict set $side [get_full_name $other] [get_full_name $pin]
          }
        }
        $iterator finish
      }
    }

    set ends [sta::find_timing_paths -path_delay $min_max -through $sources -group_path_count 100000000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint]
    if {![llength $ends]} { fail "no $check path through $from" }
    set used {}
    set worst ""
    set least ""
    set count 0
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      if {![string match "$receiver/*" $endpoint]} { fail "the $check path through $from to $endpoint ends outside $receiver" }
      if {![$end is_check] || [get_name [$end target_clk]] ne "clk" || [[$end target_clk_edge] transition] ne "^"} {
        fail "the path to $endpoint is not captured by a register on the rising edge of clk"
      }

      # The path's pins run back from the endpoint, so the launching clock pin follows the data path's start.
      set path_pins [[$end path] pins]
      set launch_pin [lindex $path_pins [lsearch -exact $path_pins [[[$end path] start_path] pin]]+1]
      if {$launch_pin eq "" || ![get_property $launch_pin is_register_clock] || ![string match "$sender/*" [get_full_name $launch_pin]]} {
        fail "the path to $endpoint is not launched by a register of $sender"
      }

      # Split at the last pin inside the sender and the first inside the receiver.
      set exit ""
      set entry ""
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$entry eq "" && [string match "$sender/*" $name]} {
          lassign [list $name $arrival] exit exit_arrival
        } elseif {$entry eq "" && [string match "$receiver/*" $name]} {
          lassign [list $name $arrival] entry entry_arrival
        } elseif {$entry ne "" && ![string match "$receiver/*" $name]} {
          fail "the path to $endpoint leaves $receiver again at $name"
        }
      }
      if {![dict exists $exits $exit]} { fail "the path to $endpoint leaves $sender by no pin of $from" }
      if {![dict exists $entries $entry]} { fail "the path to $endpoint enters $receiver by no pin of $to" }
      dict set used [dict get $exits $exit] 1
      dict set used [dict get $entries $entry] 1

      set launch [clock_arrival $launch_pin [expr {$check eq "setup" ? "max" : "min"}]]
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set required [sta::time_sta_ui [$end data_required_time]]
      set margin [sta::time_sta_ui [$end margin]]
      set slack [sta::time_sta_ui [$end slack]]
      foreach value [list $launch $capture $arrival $required $margin $slack $exit_arrival $entry_arrival] {
        if {![string is double -strict $value]} { fail "the path to $endpoint has a figure that is no number" }
      }

      # Setup: required = edge + capture + pessimism - uncertainty - setup time. Hold: required = capture
      # - pessimism + uncertainty + hold time. The skew takes the common tree's pessimism out.
      set send [expr {$exit_arrival - $launch}]
      set wire [expr {$entry_arrival - $exit_arrival}]
      if {$check eq "setup"} {
        set receive [expr {$arrival - $entry_arrival + $margin}]
        set pessimism [expr {$required - $edge - $capture + $uncertainty + $margin}]
        set skew [expr {$capture - $launch + $pessimism}]
        set zero_skew [expr {$slack - $skew}]
      } else {
        set receive [expr {$arrival - $entry_arrival - $margin}]
        set pessimism [expr {$edge + $capture + $uncertainty + $margin - $required}]
        set skew [expr {$capture - $launch - $pessimism}]
        set zero_skew [expr {$slack + $skew}]
      }
      set partition_skew [expr {[dict get $means $receiver] - [dict get $means $sender]}]
      set partition_slack [expr {$check eq "setup" ? $slack - $partition_skew : $slack + $partition_skew}]
      set figures [list $launch $send $wire $receive $capture $pessimism $skew $slack $zero_skew $partition_skew $partition_slack]
      set row [list path $direction $lane $endpoint [get_full_name $launch_pin] [dict get $exits $exit] [dict get $entries $entry] \
                 {*}[lmap value $figures { format %.3f $value }]]
      puts $table [join $row \t]
      incr count

      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $end $launch_pin $row] }
      if {$least eq "" || $zero_skew < [lindex $least 0]} { set least [list $zero_skew $end $launch_pin $row] }
    }
    foreach pin [concat $sources $sinks] {
      if {![dict exists $used [get_full_name $pin]]} { fail "no $check path through [get_full_name $pin]" }
    }

    # REPORT CHECK
    # The timer's own report of the two paths must give the same clock arrivals, pessimism, uncertainty,
    # library time and slack, within 0.01 ps.
    set sign [expr {$check eq "setup" ? -1 : 1}]
    foreach {label pick} [list "worst slack" $worst "least zero-skew slack" $least] {
      lassign $pick value end launch_pin row
      sta::with_output_to_variable text [list sta::report_path_end $end]
      puts $reports "$direction lane $lane, $label\n$text"
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      set found {}
      foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \(} $line -> delta time pin]} {
          if {$pin eq [get_full_name $launch_pin] && ![dict exists $found launch]} { dict set found launch $time }
          if {$pin eq $capture_pin && [dict exists $found launch]} { dict set found capture [expr {$time - $edge}] }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty$} $line -> delta]} {
          dict set found uncertainty [expr {$sign * $delta}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism$} $line -> delta]} {
          dict set found pessimism [expr {-$sign * $delta}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time$} $line -> delta]} {
          dict set found margin [expr {$sign * $delta}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
          dict set found slack $value
        }
      }
      if {![dict exists $found pessimism]} { dict set found pessimism 0.0 }
      set expected [dict create launch [lindex $row 7] capture [lindex $row 11] pessimism [lindex $row 12] \
                      uncertainty $uncertainty margin [sta::time_sta_ui [$end margin]] slack [lindex $row 14]]
      dict for {key value} $expected {
        if {![dict exists $found $key]} { fail "the report of the path to [lindex $row 3] gives no $key" }
        if {abs([dict get $found $key] - $value) > 0.01} {
          fail "the report of the path to [lindex $row 3] gives $key [dict get $found $key] ps against $value ps"
        }
      }
    }
    puts $table [join [list group $direction $lane [llength $sources] [llength $sinks] $count] \t]
    puts [format "%s: lane %d %-6s %4d paths, worst slack %.1f ps, least zero-skew slack %.1f ps" $check_name $lane $direction \
            $count [lindex $worst 0] [lindex $least 0]]
    incr rows $count
  }
}
puts $table "done\t$rows"
close $table
close $reports
puts "$check_name: $rows $check paths written in [expr {[clock seconds] - $start_time}] s,\
  partition latencies [join [lmap {partition mean} $means { format "%s %.1f" $partition $mean }] {, }] ps"

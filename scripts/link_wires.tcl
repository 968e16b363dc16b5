set corner $::env(CHECK_CORNER)
set runs $::env(CHECK_RUNS)
set out $::env(CHECK_OUT)
set top prs_top
set check_name "link wires $corner"

proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

# INPUTS
# The top's routed netlist, its parasitics and its DEF for the wire lengths, with the partitions' timing
# views of the corner, as the top's own sign-off times it.
if {![dict exists $runs $top]} { fail "no run folder for $top" }
set run [dict get $runs $top]
set def $run/layout/final.def
set view_libs [expr {[info exists ::env(LINK_VIEW_LIBS)] ? $::env(LINK_VIEW_LIBS) : ""}]
if {[llength $view_libs] != 2} { fail "LINK_VIEW_LIBS names [llength $view_libs] views, not the lane's and the merge's" }
if {![info exists ::env(CHECK_LIBS_$corner)] || ![llength $::env(CHECK_LIBS_$corner)]} { fail "missing Liberty of corner $corner" }
foreach file [concat $run/layout/final.v $run/parasitics/$corner.spef $def $view_libs $::env(CHECK_LIBS_$corner)] {
  if {![file readable $file]} { fail "missing $file" }
}

# FLAT PATHS
# At SS the span between partitions is also derived from flat timing's link and credit paths: setup at SS
# and hold at FF in each mode of LINK_MODES, from the tables that the flat sessions leave in this folder.
# A table that is missing, does not parse or is not complete ends the session.
set flat_paths {}
set flat_means {}
if {$corner eq "SS"} {
  set modes [expr {[info exists ::env(LINK_MODES)] ? $::env(LINK_MODES) : ""}]
  if {![llength $modes]} { fail "LINK_MODES names no mode" }
  foreach mode $modes {
    foreach {flat_corner check} {SS setup FF hold} {
      set file $out/paths_${mode}_$flat_corner.tsv
      if {![file readable $file]} { fail "missing $file" }
      set channel [open $file]
      set number 0
      set session ""
      set done ""
      set groups {}
      set count 0
      while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        switch -- [lindex $fields 0]/[llength $fields] {
          session/6 { set numbers [lrange $fields 4 5] }
          mean/4 { set numbers [lindex $fields 3] }
          path/18 { set numbers [lrange $fields 7 end] }
          group/6 { set numbers [lindex $fields 5] }
          done/2 { set numbers [lindex $fields 1] }
          default { fail "$file line $number does not parse: $line" }
        }
        foreach value $numbers {
          if {![string is double -strict $value]} { fail "$file line $number does not parse: $line" }
        }
        switch -- [lindex $fields 0] {
          session { set session [lrange $fields 1 3] }
          mean { dict set flat_means $mode $flat_corner [lindex $fields 1] [lindex $fields 3] }
          path {
            lappend flat_paths [list $check $mode $flat_corner {*}[lrange $fields 1 end]]
            incr count
          }
          group { dict set groups [lindex $fields 1]/[lindex $fields 2] [lindex $fields 5] }
          done { set done [lindex $fields 1] }
        }
      }
      close $channel
      if {$session ne [list $mode $flat_corner $check]} { fail "$file is not the $check table of mode $mode at $flat_corner" }
      if {$done eq ""} { fail "$file is not complete: no closing count" }
      if {$done != $count || [tcl::mathop::+ 0 {*}[dict values $groups]] != $count} {
        fail "$file holds $count paths against its closing count of $done and [tcl::mathop::+ 0 {*}[dict values $groups]] in its group rows"
      }
      foreach lane {0 1 2 3} {
        foreach direction {link credit} {
          if {![dict exists $groups $direction/$lane] || ![dict get $groups $direction/$lane]} {
            fail "$file holds no $direction path of lane $lane"
          }
        }
      }
      if {![dict exists $flat_means $mode $flat_corner] || [dict size [dict get $flat_means $mode $flat_corner]] != 5} {
        fail "$file holds no mean latency of every partition"
      }
    }
  }
}

# DESIGN
foreach lib [concat $::env(CHECK_LIBS_$corner) $view_libs] { read_liberty $lib }
read_verilog $run/layout/final.v
link_design $top
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell is_hierarchical]} { fail "$instance is not a view of the top" }
}
read_spef $run/parasitics/$corner.spef

# CONSTRAINTS
# The top's SDC in mode func with the tree as built. Delays are the late ones, with the SDC's derate.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
source constraints/prs_top.sdc
set_propagated_clock [all_clocks]

# LINK PATHS
# Each receiving pin's worst paths from its lane's or the merge's pin, one for each edge at the receiver.
# The wire's delay is the difference of the two pins' arrivals on one path, and its nets are those of
# the sending pin and of every top cell between.
proc link_paths {direction lane from to} {
  set sources [get_pins -quiet $from -filter "direction == output"]
  set sinks [get_pins -quiet $to -filter "direction == input"]
  if {![llength $sources] || ![llength $sinks]} { fail "no pins $from to $to" }
  set source_names [lmap pin $sources { get_full_name $pin }]
  set found {}
  foreach end [sta::find_timing_paths -path_delay max -through $sources -to $sinks -group_path_count 100000000 \
                 -endpoint_path_count 4] {
    set sink [get_full_name [$end pin]]
    set start ""
    set nets {}
    set cells 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$start eq ""} {
        if {$name in $source_names} { lassign [list $name [get_property $point arrival]] start start_arrival }
      } elseif {[get_property $pin direction] eq "output"} {
        incr cells
      }
      if {$start ne "" && [get_property $pin direction] eq "output"} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
    set arrival [get_property $point arrival]
    if {$start eq "" || $name ne $sink} { fail "the path to $sink does not run from a pin of $from" }
    if {![string is double -strict $arrival] || ![string is double -strict $start_arrival]} { fail "no arrival on the path to $sink" }
    set delay [expr {$arrival - $start_arrival}]
    if {![dict exists $found $sink] || $delay > [lindex [dict get $found $sink] 1]} {
      dict set found $sink [list $start $delay $cells $nets]
    }
  }
  foreach pin $sinks {
    if {![dict exists $found [get_full_name $pin]]} { fail "no path reaches [get_full_name $pin] from $from" }
  }
  set rows {}
  dict for {sink figures} $found { lappend rows [list $direction $lane $sink {*}$figures] }
  return $rows
}

set links {}
foreach lane {0 1 2 3} {
  lappend links {*}[link_paths link $lane u_lane$lane/link_* u_merge/link${lane}_*]
  lappend links {*}[link_paths credit $lane u_merge/link${lane}_credit u_lane$lane/link_credit]
}

# WIRE LENGTHS
# Each net's routed length from the top's DEF: the sum of its path segments, with patches and virtual
# connections adding no length. A net of a link that the DEF lacks, or a route that does not parse, ends
# the session.
set wanted {}
foreach link $links {
  foreach net [lindex $link 6] { dict set wanted [string map {\\ {}} $net] 0 }
}
set channel [open $def]
set units 0
set in_nets 0
set net ""
set text ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^NETS \d+ ;} $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net [string map {\\ {}} $name]
    set text ""
  }
  if {$net eq "" || ![dict exists $wanted $net]} continue
  append text " " $line
  if {![string match "*;" [string trimright $line]]} continue
  set length 0
  set previous {}
  set routed [string range $text [string first "+ ROUTED" $text] end]
  if {[string first "+ ROUTED" $text] < 0} { fail "net $net has no route in $def" }
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routed]]
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      + - ROUTED - NEW - ; { set previous {} }
      RECT { incr i 6 }
      VIRTUAL { set previous {} }
      ( {
        set x [lindex $tokens $i+1]
        set y [lindex $tokens $i+2]
        set close [lsearch -start $i $tokens )]
        if {$close < 0 || $close > $i + 4} { fail "unreadable point in the route of $net" }
        if {[llength $previous]} {
          if {$x eq "*"} { set x [lindex $previous 0] }
          if {$y eq "*"} { set y [lindex $previous 1] }
          if {![string is integer -strict $x] || ![string is integer -strict $y]} { fail "unreadable point in the route of $net" }
          incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        } elseif {![string is integer -strict $x] || ![string is integer -strict $y]} {
          fail "unreadable point in the route of $net"
        }
        set previous [list $x $y]
        set i $close
      }
      default {
        if {![regexp {^[A-Za-z_]\w*$} $token]} { fail "unreadable token $token in the route of $net" }
        if {[string match "TAPER*" $token] || [string match "STYLE" $token] || [string match "MASK" $token]} {
          fail "route of $net uses $token, which is not read"
        }
      }
    }
  }
  dict set wanted $net $length
  set net ""
}
close $channel
if {!$units} { fail "no distance units in $def" }
dict for {net length} $wanted {
  if {!$length} { fail "net $net has no routed length in $def" }
}

# TABLES
# A row for every receiving pin, then each lane's worst of either direction. The span between partitions
# that the worst wire leaves is derived at SS only, where the link budgets are set.
set worst {}
set bits {}
set longest {}
set table [open $out/links_$corner.tsv w]
puts $table [join {direction lane receiver sender delay_ps cells length_um nets} \t]
set worst {}
foreach link $links {
  lassign $link direction lane sink start delay cells nets
  set length [expr {[tcl::mathop::+ {*}[lmap net $nets { dict get $wanted [string map {\\ {}} $net] }]] / double($units)}]
  puts $table [join [list $direction $lane $sink $start [format %.2f $delay] $cells [format %.2f $length] $nets] \t]
  set key [list $lane $direction]
  if {![dict exists $worst $key] || $delay > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $delay $sink $start $cells $length]
  }
  dict incr bits $key
  if {![dict exists $longest $key] || $length > [dict get $longest $key]} { dict set longest $key $length }
}
close $table

set available 808 ;# the 833 ps cycle less 25 ps of setup uncertainty
set kept 333      ;# each side's own flop and buffers
set planned 100   ;# the top's wire in the link budgets
set report [open $out/links_$corner.txt w]
puts $report "Link wires at $corner, top run $run: the top's nets and cells from pin to pin, late, with the SDC's derate"
puts $report ""
puts $report [format "%-5s %-9s %5s %9s %11s %10s %6s  %s" lane direction bits worst_ps length_um longest_um cells "receiver <- sender"]
foreach key [lsort [dict keys $worst]] {
  lassign $key lane direction
  lassign [dict get $worst $key] delay sink start cells length
  puts $report [format "%-5s %-9s %5d %9.1f %11.1f %10.1f %6d  %s <- %s" $lane $direction [dict get $bits $key] $delay $length \
                  [dict get $longest $key] $cells $sink $start]
}
set block_worst 0
foreach lane {0 1 2 3} {
  set lane_worst [tcl::mathfunc::max [lindex [dict get $worst [list $lane link]] 0] [lindex [dict get $worst [list $lane credit]] 0]]
  dict set lane_worsts $lane $lane_worst
  set block_worst [tcl::mathfunc::max $block_worst $lane_worst]
}
if {$corner eq "SS"} {
  puts $report ""
  puts $report [format "span limit = %d - 2 x %d - worst wire delay (ps)" $available $kept]
  puts $report [format "%-5s %9s %9s" lane worst_ps span_ps]
  dict for {lane lane_worst} $lane_worsts {
    puts $report [format "%-5s %9.1f %9.1f" $lane $lane_worst [expr {$available - 2 * $kept - $lane_worst}]]
  }
  puts $report [format "%-5s %9.1f %9.1f" block $block_worst [expr {$available - 2 * $kept - $block_worst}]]
  set over [dict keys [dict filter $lane_worsts script {lane delay} { expr {$delay > $planned} }]]
  puts $report ""
  puts $report "The timing plan gives the top's wire $planned ps; lanes over it: [expr {[llength $over] ? [join $over {, }] : "none"}]"
}
close $report
set summary [format "worst link wire %.1f ps" $block_worst]
if {$corner eq "SS"} { append summary [format ", span by the plan's formula %.1f ps" [expr {$available - 2 * $kept - $block_worst}]] }
puts "$check_name: [llength $links] receiving pins of four lanes timed, $summary"
if {$corner ne "SS"} { exit 0 }

# SPAN FROM THE FLAT PATHS
# Each lane's worst path of either direction, then the least zero-skew slack of each group. A setup path
# bounds how much later its launching partition may be clocked than its capturing one, a hold path how
# much later the capturing one may be. The limit keeps the 7.6 ps by which a rebuilt level's registers
# may move and 8 ps more, rounded down to 5 ps.
set move 7.6
set margin 8.0
set step 5
proc span_limit {slack} {
  expr {$::step * int(floor(($slack - $::move - $::margin) / $::step))}
}
proc bounds {check direction lane} {
  set partitions [expr {$direction eq "link" ? [list u_lane$lane u_merge] : [list u_merge u_lane$lane]}]
  join [expr {$check eq "hold" ? [lreverse $partitions] : $partitions}] " after "
}
proc path_name {row} {
  lassign $row check mode flat_corner direction lane endpoint start
  return "$check $mode $flat_corner, $direction lane $lane ([bounds $check $direction $lane]), $endpoint <- $start"
}

set worst {}
set least {}
set least_mean {}
set counts {}
foreach row $flat_paths {
  set key [lrange $row 0 4]
  dict incr counts $key
  if {![dict exists $worst $key] || [lindex $row 16] < [lindex [dict get $worst $key] 16]} { dict set worst $key $row }
  if {![dict exists $least $key] || [lindex $row 17] < [lindex [dict get $least $key] 17]} { dict set least $key $row }
  if {![dict exists $least_mean $key] || [lindex $row 19] < [lindex [dict get $least_mean $key] 19]} { dict set least_mean $key $row }
}

set span [open $out/links_span.txt w]
puts $span "Link and credit paths in flat timing of the runs $runs: setup at SS, hold at FF (ps)"
puts $span ""
puts $span "send runs from the launch clock to the sending partition's last cell, wire from there to the receiving"
puts $span "partition's first cell (the top's nets and cells and both partitions' port nets), receive from there"
puts $span "to the capture register's required time without its clock: the data path with the setup time added"
puts $span "or the hold time taken off. skew is the capture clock less the launch clock with the common tree's"
puts $span "pessimism taken out, and the zero-skew slack is the slack with both registers clocked at once:"
puts $span ""
puts $span "  setup: zero-skew slack = slack - skew = period - uncertainty - send - wire - receive"
puts $span "  hold:  zero-skew slack = slack + skew = send + wire + receive - uncertainty"
puts $span ""
puts $span "A clock gate's enable is captured at the gate's own clock pin, early in its partition's tree."
puts $span ""
puts $span "Worst path of each lane and direction"
puts $span ""
set header [format "%-5s %-5s %-4s %-9s %8s %7s %7s %7s %8s %7s %8s %9s  %s" check mode lane direction launch send wire receive \
              capture skew slack zero_skew "endpoint <- launching register"]
puts $span $header
puts $span [string repeat - [string length $header]]
foreach key [lsort -decreasing -index 0 [lsort -index 1 [lsort -integer -index 4 [lsort -decreasing -index 3 [dict keys $worst]]]]] {
  set row [dict get $worst $key]
  lassign $row check mode flat_corner direction lane endpoint start
  puts $span [format "%-5s %-5s %-4s %-9s %8.1f %7.1f %7.1f %7.1f %8.1f %7.1f %8.1f %9.1f  %s <- %s" $check $mode $lane $direction \
                {*}[lmap index {9 10 11 12 13 15 16 17} { lindex $row $index }] $endpoint $start]
}

puts $span ""
puts $span "Bounds on the span"
puts $span ""
puts $span "zero_skew is the group's least zero-skew slack. mean_based is its least slack with the partitions' mean"
puts $span "latencies made equal instead, slack - (capture mean - launch mean) at setup and slack + (capture mean"
puts $span "- launch mean) at hold, the means being those that the clock report compares. It keeps the tree's"
puts $span "variation on the branches that the two registers do not share and each register's place in its own"
puts $span "partition's tree, which the zero-skew slack leaves out."
puts $span ""
set header [format "%-5s %-5s %-4s %-9s %5s  %-22s %9s %10s  %s" check mode lane direction paths bounds zero_skew mean_based \
              "endpoint of the least zero-skew slack"]
puts $span $header
puts $span [string repeat - [string length $header]]
foreach key [lsort -decreasing -index 0 [lsort -index 1 [lsort -integer -index 4 [lsort -decreasing -index 3 [dict keys $least]]]]] {
  lassign $key check mode flat_corner direction lane
  puts $span [format "%-5s %-5s %-4s %-9s %5d  %-22s %9.1f %10.1f  %s" $check $mode $lane $direction [dict get $counts $key] \
                [bounds $check $direction $lane] [lindex [dict get $least $key] 17] [lindex [dict get $least_mean $key] 19] \
                [lindex [dict get $least $key] 5]]
}

set limiting [lindex [lsort -real -index 17 $flat_paths] 0]
set limiting_mean [lindex [lsort -real -index 19 $flat_paths] 0]
set limit [span_limit [lindex $limiting 17]]
set limit_mean [span_limit [lindex $limiting_mean 19]]
puts $span ""
puts $span "span limit = $step x floor((least zero-skew slack - $move - [format %g $margin]) / $step)"
puts $span [format "           = %d x floor((%.1f - %s - %g) / %d) = %d ps" $step [lindex $limiting 17] $move $margin $step $limit]
puts $span "             from [path_name $limiting]"
puts $span "mean-latency span limit = $step x floor((least mean-based slack - $move - [format %g $margin]) / $step)"
puts $span [format "           = %d x floor((%.1f - %s - %g) / %d) = %d ps" $step [lindex $limiting_mean 19] $move $margin $step $limit_mean]
puts $span "             from [path_name $limiting_mean]"
puts $span ""
set mode [lindex $modes 0]
set spreads {}
foreach flat_corner {SS FF} {
  set values [dict values [dict get $flat_means $mode $flat_corner]]
  lappend spreads [format "%.1f ps at %s" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $flat_corner]
}
puts $span "In mode $mode the mean latencies of the lanes and the merge span [join $spreads { and }]."
close $span
puts "link wires: span limit $limit ps (from [path_name $limiting])"
puts "link wires: mean-latency span limit $limit_mean ps (from [path_name $limiting_mean])"

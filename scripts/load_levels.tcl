set block_instances {prs_lane {u_lane0 u_lane1 u_lane2 u_lane3} prs_merge {u_merge}}

# INPUTS
# Any missing input ends the session with exit status 1, naming the file.
set missing {}
foreach level $levels {
  if {![dict exists $runs $level]} {
    lappend missing "no run folder for $level"
    continue
  }
  set folder [dict get $runs $level]
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file]} { lappend missing $file }
  }
}
if {![info exists ::env(CHECK_LIBS_$corner)] || ![llength $::env(CHECK_LIBS_$corner)]} {
  lappend missing "Liberty of corner $corner"
} else {
  foreach lib $::env(CHECK_LIBS_$corner) {
    if {![file readable $lib]} { lappend missing $lib }
  }
}
if {[llength $missing]} {
  foreach item $missing { puts "$check_name: FAIL, missing $item" }
  exit 1
}

# LIBRARIES AND NETLISTS
# A session holds one corner. With a second corner loaded, OpenSTA maps each cell's arcs onto the first
# corner's, and the kit's FF and SS views of some XOR and half-adder cells differ in their arcs.
foreach lib $::env(CHECK_LIBS_$corner) { read_liberty $lib }
foreach level $levels {
  read_verilog [dict get $runs $level]/layout/final.v
}
link_design $top

# PARASITICS
# A block's file is read once for each of its instances, with the divider that its header gives. The top's
# file goes first. A net that crosses a partition's edge is annotated in two pieces, and the timer joins
# the partition's piece to the top's only when the top's is already there. Read the other way round, every
# such net, the clock into each partition among them, was timed on its pin loads alone, without wire.
set order [concat [list $top] [lsearch -all -inline -not -exact $levels $top]]
foreach part $order {
  set spef [dict get $runs $part]/parasitics/$corner.spef
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $header
  set paths [expr {$part eq $top ? {{}} : [dict get $block_instances $part]}]
  foreach path $paths {
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }
}

# ANNOTATION
# A driver whose net is annotated only in part is timed without any of its wire, so one such driver ends
# the session.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "$check_name: FAIL, the parasitic annotation could not be read:\n$annotation"
  exit 1
}
if {$partial} {
  set lines [split [string range $annotation [string first "partially unannotated" $annotation] end] \n]
  puts "$check_name: FAIL, $partial drivers are annotated only in part, the first [string trim [lindex $lines 1]],\
    whose wire does not reach [string trim [lindex $lines 2]]"
  exit 1
}

# DRIVERS WITHOUT A NET
# The extraction writes no net for a driver without a wire, which is timed on its pin loads alone. That
# is right only for a pin or port that drives nothing and for a tie cell, whose net is constant. Any other
# driver lost its net's parasitics and ends the session.
set names [regexp -all -inline -line {^ (\S+)$} [string range $annotation 0 [string first "partially unannotated" $annotation]]]
set kinds [dict create]
set lost {}
foreach {line name} $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "$check_name: FAIL, the driver $name of the annotation report is not in the netlist"
    exit 1
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ([$other is_top_level_port] || ([$other is_leaf] && [$other is_load]))} { incr loads }
  }
  $iterator finish
  if {[$pin is_top_level_port]} {
    set kind [expr {$loads ? "lost" : "input [get_full_name $pin] driving no pin"}]
  } elseif {!$loads} {
    set kind "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name] driving no pin"
  } elseif {[[$pin liberty_port] function] in {0 1}} {
    set kind "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name] tied"
  } else {
    set kind lost
  }
  if {$kind eq "lost"} {
    lappend lost "$name ($loads loads)"
  } else {
    dict incr kinds $kind
  }
}
if {[llength $names] / 2 != $unannotated} {
  puts "$check_name: FAIL, [expr {[llength $names] / 2}] of $unannotated drivers without a net could be read from the annotation report"
  exit 1
}
if {[llength $lost]} {
  puts "$check_name: FAIL, [llength $lost] drivers with loads have no net in the parasitics, the first [lindex $lost 0]"
  exit 1
}
set listing {}
dict for {kind count} $kinds { lappend listing "$count $kind" }
puts "$check_name: parasitics of [join $order {, }] read, $unannotated drivers without a net in them,\
  none with a wire: [join [lsort -dictionary $listing] {, }]"

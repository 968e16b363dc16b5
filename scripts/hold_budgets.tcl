set mode $::env(CHECK_MODE)
set side $::env(BUDGET_SIDE)
set runs $::env(CHECK_RUNS)
set out $::env(CHECK_OUT)
set port_groups $::env(BUDGET_GROUPS)
set corner FF
set check_name "hold budgets $mode $side"

proc fail {text} {
  puts "$::check_name: FAIL, $text"
  exit 1
}

# DESIGN
# Flat: every level's routed netlist on its sign-off parasitics at FF, as flat timing loads them. A
# partition alone: its routed netlist and parasitics, with nothing around it, as its own sign-off times it.
if {$side eq "flat"} {
  set levels {prs_lane prs_merge prs_top}
  set top prs_top
  source [file join [file dirname [info script]] load_levels.tcl]
} else {
  if {![dict exists $port_groups $side]} { fail "no port groups of $side" }
  if {![dict exists $runs $side]} { fail "no run folder for $side" }
  set run [dict get $runs $side]
  set inputs [list $run/layout/final.v $run/parasitics/$corner.spef]
  if {![info exists ::env(CHECK_LIBS_$corner)] || ![llength $::env(CHECK_LIBS_$corner)]} { fail "missing Liberty of corner $corner" }
  foreach file [concat $inputs $::env(CHECK_LIBS_$corner)] {
    if {![file readable $file]} { fail "missing $file" }
  }
  foreach lib $::env(CHECK_LIBS_$corner) { read_liberty $lib }
  read_verilog $run/layout/final.v
  link_design $side
  set spef $run/parasitics/$corner.spef
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# Flat timing's: the top's SDC in the mode, the lanes' SRAM derate and the clock tree as built. A
# partition alone takes its own SDC in the mode, with the drivers that sign-off gives its inputs.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
if {$side eq "flat"} {
  source constraints/prs_top.sdc
  set srams [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]
  if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
  }
} else {
  source constraints/$side.sdc
}
set_propagated_clock [all_clocks]

# OWN BUDGETS
# The minimum input delay of each port, read back from the constraints as the timer holds them, because
# the SDC sets them in loops. A line that does not parse ends the session.
set budgets {}
if {$side ne "flat"} {
  set written $out/${side}_$mode.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  while {[gets $channel line] >= 0} {
    if {![string match "set_input_delay *" $line]} continue
    if {![regexp {^set_input_delay (-?[\d.]+) .*\[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
      fail "unreadable line of $written: $line"
    }
    if {[string match "* -max *" $line]} continue
    if {![dict exists $budgets $port] || $value < [dict get $budgets $port]} { dict set budgets $port $value }
  }
  close $channel
}

# PORT GROUPS
# Every data input of a partition falls in exactly one group. The clock and the scan enable, which every
# mode holds constant, are the only inputs left out.
set untimed {clk scan_en}
if {$side eq "flat"} {
  set partitions {}
  dict for {module instances} $block_instances {
    if {![dict exists $port_groups $module]} { fail "no port groups of $module" }
    foreach instance $instances { lappend partitions $module $instance }
  }
} else {
  set partitions [list $side ""]
}

set table [open $out/${side}_$mode.tsv w]
set rows 0
set start_time [clock seconds]
foreach {module instance} $partitions {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  if {$instance eq ""} {
    set pins [all_inputs]
  } else {
    set pins [get_pins -quiet $instance/* -filter "direction == input"]
  }
  set members {}
  foreach pattern [dict get $port_groups $module] { dict set members $pattern {} }
  foreach pin $pins {
    set name [get_name $pin]
    if {$name in $untimed} continue
    set found {}
    foreach pattern [dict get $port_groups $module] {
      if {[string match $pattern $name]} { lappend found $pattern }
    }
    if {[llength $found] != 1} {
      fail "input $prefix$name of $module is in [expr {[llength $found] ? "the groups [join $found {, }]" : "no port group"}]"
    }
    dict lappend members [lindex $found 0] $pin
  }

  # Each load inside the partition on an input's net names the input that a flat path enters by.
  set entries {}
  if {$instance ne ""} {
    foreach pin $pins {
      set name [get_full_name $pin]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "is_hierarchical == 0"] {
        if {[string match "$prefix*" [get_full_name $load]] && [get_property $load direction] eq "input"} {
          dict set entries [get_full_name $load] [get_name $pin]
        }
      }
    }
  }

  # HOLD PATHS
  # Flat: the worst hold path into each endpoint through the group's pins. Alone: the worst from the group's
  # ports into each endpoint. A path end lives only until the next search, so each is written at once.
  dict for {pattern group_pins} $members {
    if {![llength $group_pins]} { fail "the port group $pattern matches no input of $module" }
    set through [expr {$instance eq "" ? "-from" : "-through"}]
    set ends [sta::find_timing_paths -path_delay min $through $group_pins -group_path_count 100000000 -endpoint_path_count 1]
    set count 0
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      if {![string match "$prefix*" $endpoint]} {
        fail "a hold path through $pattern of $prefix$module ends outside it, at $endpoint"
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {![string is double -strict $slack]} { fail "no slack at $endpoint" }
      set start [get_full_name [get_property $end startpoint]]
      if {$instance eq ""} {
        set port $start
        if {![dict exists $budgets $port]} { fail "the port $port starts a hold path but has no minimum input delay" }
        set budget [dict get $budgets $port]
      } else {
        set port ""
        foreach pin [[$end path] pins] {
          set name [get_full_name $pin]
          if {[dict exists $entries $name]} {
            set port [dict get $entries $name]
            break
          }
        }
        if {$port eq ""} { fail "the hold path to $endpoint through $pattern of $instance enters by no pin of the group" }
        set budget ""
      }
      puts $table [join [list end $module $instance $pattern [string range $endpoint [string length $prefix] end] \
        [format %.3f $slack] $port $start [$end check_role] $budget] \t]
      incr count
    }
    puts $table [join [list group $module $instance $pattern [llength $group_pins] $count] \t]
    puts "$check_name: [format %-9s [expr {$instance eq "" ? $module : $instance}]] [format %-12s $pattern] [llength $group_pins] inputs, $count endpoints"
    incr rows $count
  }
}
puts $table "done\t$rows"
close $table
puts "$check_name: $rows hold endpoints written in [expr {[clock seconds] - $start_time}] s"

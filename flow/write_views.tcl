source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
# The tool's timer is set to time gates as sign-off's timer does.
source $::env(VIEW_TIMING_TCL)
# The timing model would fold the input driving cells into every arc, so the SDC is read without them.
# Each session loads one corner, so that each view holds that corner's own delays.
set ::env(SDC_NO_DRIVERS) 1
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed partition is timed on the SPEF that its sign-off extracted at this corner, so that the views
# carry the same tree insertion and port timing as sign-off. The extraction of this tool reaches the timer
# only through a SPEF, and views timed after it alone saw no wires (their insertion was 90 ps short).
# The SPEF is read ahead of the SDC, whose port budgets look up the mean clock arrival.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# CLOCK DRIVE
# Each clock port gets the transition that the level's parent delivers at this corner (VIEW_CLOCK_SLEW:
# corner, then clock and ps), so that the latencies timed here, which the tables are scaled to, are those
# at the parent's slew. A routed view without it is refused.
set corner [lindex $::env(CORNERS) 0]
set clock_slews {}
if {[info exists ::env(VIEW_CLOCK_SLEW)] && [dict exists $::env(VIEW_CLOCK_SLEW) $corner]} {
  set clock_slews [dict get $::env(VIEW_CLOCK_SLEW) $corner]
}
foreach clock [all_clocks] {
  if {[dict exists $clock_slews [get_name $clock]]} {
    set_input_transition [dict get $clock_slews [get_name $clock]] [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
  } elseif {[info exists ::env(VIEW_SPEF)]} {
    error "views: no transition of [get_name $clock] at $corner in VIEW_CLOCK_SLEW"
  }
}

# VIEWS
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# CLOCK TREE PATHS
# The model writes each clock tree path with the early or late derate taken out, and the timers that
# read a view add none back, so the top saw the partition's insertion 5% short of its late latency and
# 5% over its early one. Each table is scaled so that, at the parent's slew, it gives the earliest and
# latest clock arrival timed here, which are sign-off's. Its entry at zero slew is what the top's tree
# builder reads, and the top's block lags allow for it (flow/block_lags.py).
proc table_at {slew indices values} {
  for {set i 1} {$i < [llength $indices] - 1 && [lindex $indices $i] < $slew} {incr i} {}
  lassign [lrange $indices $i-1 $i] x0 x1
  lassign [lrange $values $i-1 $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

if {[info exists ::env(VIEW_SPEF)]} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    sta::with_output_to_variable report { report_clock_latency -include_internal_latency -clock $clock -digits 4 }
    foreach edge {rise fall} {
      set section [string range $report [string first "$edge -> $edge" $report] end]
      if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $section -> latency(min_$edge) latency(max_$edge)]} {
        error "no $edge latency of [get_name $clock] in:\n$report"
      }
    }
    set pin_start [string first "pin(\"$port\")" $text]
    if {$pin_start < 0} { error "no pin $port in $view" }
    foreach side {min max} {
      set at [string first "timing_type : ${side}_clock_tree_path;" $text $pin_start]
      if {$at < 0} { error "no ${side}_clock_tree_path on $port in $view" }
      foreach edge {rise fall} {
        set group [string first "cell_$edge" $text $at]
        if {![regexp -start $group {cell_\w+\((\w+)\)} $text -> template]} { error "no table of $port in $view" }
        set declared [string first "lu_table_template($template)" $text]
        if {$declared < 0 || ![regexp -start $declared {variable_1 : (\w+);\s*index_1\("([^"]+)"\)} $text -> variable indices]
            || $variable ne "input_net_transition"} {
          error "no slew index of $template in $view"
        }
        set indices [split $indices ,]
        set open [string first {values("} $text $group]
        set close [string first {")} $text $open]
        set values [split [string range $text $open+8 $close-1] ,]
        if {[llength $values] != [llength $indices]} { error "the table of $port does not fit $template in $view" }
        set slew [dict get $clock_slews [get_name $clock]]
        set scale [expr {$latency(${side}_$edge) / [table_at $slew $indices $values]}]
        set scaled [lmap value $values { format %.2f [expr {$value * $scale}] }]
        set text [string replace $text $open+8 $close-1 [join $scaled ,]]
        puts [format "views: %s %s_clock_tree_path %s %.2f ps at %.1f ps of slew, %.2f ps at none, scaled by %.4f" \
                $port $side $edge $latency(${side}_$edge) $slew [lindex $scaled 0] $scale]
      }
    }
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}

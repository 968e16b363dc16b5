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

# VIEWS
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# CLOCK TREE PATHS
# The model writes each clock tree path with the early or late derate taken out, and the timers that
# read a view add none back, so the top saw the partition's insertion 5% short of its late latency and
# 5% over its early one. Each table is scaled so that it starts, at zero slew, at the earliest and latest
# clock arrival timed here, which are sign-off's.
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
        set open [string first {values("} $text $group]
        set close [string first {")} $text $open]
        set values [split [string range $text $open+8 $close-1] ,]
        set scale [expr {$latency(${side}_$edge) / [lindex $values 0]}]
        set scaled [join [lmap value $values { format %.2f [expr {$value * $scale}] }] ,]
        set text [string replace $text $open+8 $close-1 $scaled]
        puts [format "views: %s %s_clock_tree_path %s %.2f ps, scaled by %.4f" $port $side $edge $latency(${side}_$edge) $scale]
      }
    }
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}

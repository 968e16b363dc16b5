set corner $::env(CHECK_CORNER)
set side $::env(COMPARE_SIDE)
set runs $::env(CHECK_RUNS)
set out $::env(CHECK_OUT)
set levels {prs_lane prs_merge prs_top}
set top prs_top
set check_name "views at the top $corner $side"

# DESIGN
# Flat: every level's routed netlist on its sign-off parasitics. Views: the top's routed netlist with the
# partitions' timing views, as the top's sign-off times it.
if {$side eq "flat"} {
  source [file join [file dirname [info script]] load_levels.tcl]
} else {
  set run [dict get $runs $top]
  set inputs [list $run/layout/final.v $run/parasitics/$corner.spef {*}$::env(COMPARE_BLOCK_LIBS) {*}$::env(CHECK_LIBS_$corner)]
  foreach file $inputs {
    if {![file readable $file]} {
      puts "$check_name: FAIL, missing $file"
      exit 1
    }
  }
  foreach lib [concat $::env(CHECK_LIBS_$corner) $::env(COMPARE_BLOCK_LIBS)] { read_liberty $lib }
  read_verilog $run/layout/final.v
  link_design $top
  read_spef $run/parasitics/$corner.spef
}

# CONSTRAINTS
# The top's SDC in mode func as sign-off reads it. In the flat design the SRAMs keep the lane's doubled
# derate, which the lane's views carry in their arcs.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
source constraints/prs_top.sdc
if {$side eq "flat"} {
  set srams [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  puts "$check_name: budgets of $clock count from [get_full_name [lindex [at_mean_arrival $clock] end]],\
    mean arrival [format %.1f [mean_clock_arrival $clock]] ps"
}

# PARTITION PINS
# A pin's slack is the worst of the paths through it. The view's pin is a pin of a cell. In the flat design
# the partition's pin is hierarchical, so its figure is the worst over the partition's own cells on the
# pin's net: the driver of an output, the loads of an input. The clock pins are left out.
set check [dict get {SS setup FF hold} $corner]
set property [dict get {setup slack_max hold slack_min} $check]
set table [open $out/pins_${corner}_$side.tsv w]
set written 0
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[sta::is_clock $pin] || [get_name $pin] eq "clk"} continue
    set direction [get_property $pin direction]
    if {$side eq "flat"} {
      set inner [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "is_hierarchical == 0"]
      set inner [lsearch -all -inline -glob [lmap item $inner { get_full_name $item }] $instance/*]
      set slacks {}
      foreach item $inner {
        set item_pin [get_pins $item]
        set item_direction [get_property $item_pin direction]
        if {($direction eq "input") == ($item_direction eq "input")} { lappend slacks [get_property $item_pin $property] }
      }
    } else {
      set slacks [list [get_property $pin $property]]
    }
    set slacks [lsearch -all -inline -regexp $slacks {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
    if {![llength $slacks]} continue
    puts $table [format "%s\t%s\t%.3f" $name $direction [tcl::mathfunc::min {*}$slacks]]
    incr written
  }
}
close $table
if {!$written} {
  puts "$check_name: FAIL, no partition pin has a $check slack"
  exit 1
}
puts "$check_name: $check slack of $written partition pins written"

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(PNR_PROCS_TCL)
set label $::env(TRIAL_LABEL)

# FLOP MEANS
# Each block's mean clk latency of its flops at SS and FF from its clock report table, by master.
set block_means {}
foreach {master folder} $::env(TRIAL_CLOCKS) {
  foreach {corner view_corner} {SS WC FF BC} {
    set file $folder/clock_${master}_$corner.txt
    if {![file readable $file]} {
      puts "tree trial $label: FAIL, missing $file"
      exit 1
    }
    set channel [open $file]
    set found 0
    foreach line [split [read $channel] \n] {
      if {[lrange $line 0 2] eq {own flop clk} && [lindex $line 3] eq $corner} {
        dict set block_means $master $view_corner [lindex $line 6]
        set found 1
      }
    }
    close $channel
    if {!$found} {
      puts "tree trial $label: FAIL, no own flop clk line in $file"
      exit 1
    }
  }
}

# SPAN AND SPREAD
# The top's own flops as the stage summary counts them, and each block's flops at its pin's early arrival
# plus the block's own flop mean.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getName] }
}
set status 0
dict for {corner pins} [::clock_arrival::sinks clk] {
  set latencies [dict values $pins]
  set own [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  set means [list own $own]
  foreach name [lsort -dictionary $blocks] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/clk]
    lassign [::clock_pin_early_arrival $pin $corner] clock early
    if {$clock eq "" || ![dict exists $block_means $master $corner]} {
      puts "tree trial $label: FAIL, no clk arrival or flop mean for [$inst getName] at $corner"
      set status 1
      continue
    }
    lappend means [$inst getName] [expr {$early + [dict get $block_means $master $corner]}]
  }
  set values [dict values $means]
  set span [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set offsets [lmap {name value} $means { format "%s %+.1f" $name [expr {$value - $own}] }]
  puts [format "tree trial %s %s: span %.1f ps, own flop spread %.1f ps, own mean %.1f ps, partitions against own: %s" \
    $label $corner $span $spread $own [join $offsets {, }]]
}
exit $status

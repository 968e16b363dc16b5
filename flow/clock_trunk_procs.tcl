# CELLS
# Clock buffers from the slowest to the fastest.
set ::cells {}
foreach size {4 8 12} {
  foreach vt {R L SL} { lappend ::cells BUFx${size}_ASAP7_75t_$vt }
}
set ::middle [expr {[llength $::cells] / 2}]

# MEASURES
# A block pin's mean arrival, midway between early and late, at the slow and the fast corner. Its flops'
# mean is that plus their offset, since the offsets are their mean latencies too. The early arrival alone
# put every block's flops 5% of its chain's delay after the registers (about 14 ps at SS, run RL6).
source [file join [file dirname $::env(PNR_PROCS_TCL)] clock_arrival.tcl]
proc ::pin_arrivals {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals {}
  foreach corner [list $::slow $::fast] {
    lassign [::clock_pin_arrival $pin $corner] clock early late
    if {$clock eq ""} { error "clock trunk: no clock arrives at [get_full_name $pin] at $corner" }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# The registers' mean arrivals at the slow and the fast corner
proc ::own_means {} {
  set sinks [::clock_arrival::sinks $::env(CLOCK_TRUNK_NET)]
  lmap corner [list $::slow $::fast] {
    set latencies [dict values [dict get $sinks $corner]]
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
  }
}
proc ::own_slow {} { lindex [::own_means] 0 }
proc ::pin_slow {iterm} { lindex [::pin_arrivals $iterm] 0 }

# How far a measure lies from its targets: the errors, and their sum of magnitudes as the cost
proc ::errors {measure targets} { lmap value [{*}$measure] target $targets { expr {$value - $target} } }
proc ::cost {errors} { tcl::mathop::+ 0 {*}[lmap error $errors { expr {abs($error)} }] }

# SWAPS
# Stages are swapped one at a time, from the loads back, for the cell that brings the measure nearest its
# targets. With same_size the swaps keep each cell's size and change its threshold only, which keeps its
# footprint and pins.
proc ::swap_stages {names targets measure passes {same_size 0}} {
  set block [ord::get_db_block]
  set error [::cost [::errors $measure $targets]]
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name [lreverse $names] {
      set best [[[$block findInst $name] getMaster] getName]
      set best_error $error
      set choices $::cells
      if {$same_size} {
        regexp {^(BUFx\d+)_} $best -> size
        set choices [lsearch -all -inline -glob $::cells ${size}_*]
      }
      foreach cell $choices {
        replace_cell $name $cell
        set trial [::cost [::errors $measure $targets]]
        if {$trial < $best_error} {
          set best $cell
          set best_error $trial
        }
      }
      replace_cell $name $best
      set error $best_error
    }
  }
  return $error
}

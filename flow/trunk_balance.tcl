# CLOCK TRUNK ON ROUTED WIRES
# The trunk was sized on placement wires. Routed and extracted, the blocks' chains came out 11 to 18 ps
# faster at SS and the registers' tree 15 ps faster, each by its own amount (run RL6). Here every chain is
# sized again on the extracted wires by threshold alone, which keeps each cell's footprint and pins, so
# the routes stand. A threshold scales a stage between the corners by its own ratio, so the spans at both
# corners are weighed together.
set block [ord::get_db_block]
set ::slow [lindex $::env(CORNERS) 0]
set ::fast [lindex $::env(CORNERS) end]
source /opt/signoff/sdc.tcl
source $::env(PNR_PROCS_TCL)
source $::env(FLOW_DIR)/clock_trunk_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/trunk_balance.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

# OFFSETS
set offsets {}
set channel [open $::env(BLOCK_CLOCK_OFFSETS)]
foreach {name slow_offset fast_offset} [read $channel] { dict set offsets $name [list $slow_offset $fast_offset] }
close $channel

# CHAINS
# Each block's clock pin is driven by the last stage of its chain, clktrunk_N_*, and the registers' tree
# by clktrunk_root_*.
set ::chains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $offsets $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(clktrunk_\d+)_\d+_net$} [$net getName] -> prefix]} continue
    set names [lsort -dictionary [lmap cell [$block getInsts] {
      expr {[string match ${prefix}_* [$cell getName]] ? [$cell getName] : [continue]}
    }]]
    lappend ::chains [list [$inst getName] $iterm [dict get $offsets $master] $names]
  }
}
if {![llength $::chains]} { error "clock trunk routed: no block chain" }
set ::root_names [lsort -dictionary [lmap cell [$block getInsts] {
  expr {[string match clktrunk_root_* [$cell getName]] ? [$cell getName] : [continue]}
}]]
if {![llength $::root_names]} { error "clock trunk routed: no register chain" }
set trunk_cells [concat $::root_names {*}[lmap chain $::chains { lindex $chain 3 }]]
unset_dont_touch [get_cells $trunk_cells]

# SPANS
# The span at a corner runs from the earliest to the latest mean arrival of the registers and of each
# block's flops. A sizing is scored by the larger of the two spans, each against its limit
# (CLOCK_TRUNK_SPAN_LIMITS, those of the clock report by corner).
set ::limits [lmap corner {SS FF} { dict get $::env(CLOCK_TRUNK_SPAN_LIMITS) $corner }]
set ::own [::own_means]

proc ::errors_all {} {
  lmap chain $::chains {
    lassign $chain inst_name iterm offset
    lmap arrival [::pin_arrivals $iterm] own $::own shift $offset { expr {$arrival + $shift - $own} }
  }
}

proc ::spans {errors} {
  lmap corner {0 1} {
    set values [concat 0.0 [lmap error $errors { lindex $error $corner }]]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
  }
}

proc ::score {} {
  set ratios [lmap span [::spans [::errors_all]] limit $::limits { expr {$span / $limit} }]
  expr {[tcl::mathfunc::max {*}$ratios] + 0.01 * [tcl::mathop::+ {*}$ratios]}
}

proc ::report_balance {label} {
  puts [format "clock trunk routed, %s: registers' mean %.1f ps at %s, %.1f ps at %s" $label [lindex $::own 0] \
    $::slow [lindex $::own 1] $::fast]
  set errors [::errors_all]
  foreach chain $::chains error $errors {
    puts [format "clock trunk routed, %s: %s flops %+.1f ps off the registers at %s, %+.1f ps at %s" $label \
      [lindex $chain 0] [lindex $error 0] $::slow [lindex $error 1] $::fast]
  }
  lassign [::spans $errors] slow_span fast_span
  puts [format "clock trunk routed, %s: span %.1f ps at %s, %.1f ps at %s" $label $slow_span $::slow $fast_span $::fast]
}

# SIZING
# One stage at a time, from the loads back, each chain's stages take the threshold that lowers the score,
# the register chain's first, until a pass finds no better swap.
report_balance before
set groups [concat [list [list root $::root_names]] [lmap chain $::chains { list [lindex $chain 0] [lindex $chain 3] }]]
set best [::score]
for {set pass 0} {$pass < 6} {incr pass} {
  set swaps 0
  foreach group $groups {
    lassign $group label names
    foreach name [lreverse $names] {
      set kept [[[$block findInst $name] getMaster] getName]
      regexp {^(BUFx\d+)_} $kept -> size
      foreach cell [lsearch -all -inline -glob $::cells ${size}_*] {
        if {$cell eq $kept} continue
        replace_cell $name $cell
        if {$label eq "root"} { set ::own [::own_means] }
        set trial [::score]
        if {$trial < $best - 1e-4} {
          set best $trial
          set kept $cell
          incr swaps
        } else {
          replace_cell $name $kept
          if {$label eq "root"} { set ::own [::own_means] }
        }
      }
    }
  }
  report_balance "pass $pass, $swaps swaps"
  if {!$swaps} break
}
set_dont_touch [get_cells $trunk_cells]

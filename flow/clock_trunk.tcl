# CLOCK TRUNK
# The tree builder has built the top's own registers' tree from the clock port. Here the port gets a trunk
# by script: one chain of buffers in front of that tree, and one chain to each block clock pin that
# flow/clock_trunk_setup.tcl took off the net. The chains are sized so that the top's registers arrive on
# average at a common reference time R, and each block's pin arrives its flop offset (the mean latency of
# its flops plus the aim, flow/block_lags.py) before R, all mean arrivals at the slow corner. R is the
# earliest time that every block's chain can reach with its fastest cells, plus a margin. A lag moved by
# 1 ps then moves its pin by 1 ps, give or take the step of one cell swap. The blocks' chains are sized
# for the fast corner as well, against the registers' mean there and the flops' offsets at FF, since a
# long chain's wire scales otherwise than the tree's cells between the corners.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::slow [lindex $::env(CORNERS) 0]
set ::fast [lindex $::env(CORNERS) end]
source /opt/signoff/sdc.tcl
source $::env(PNR_PROCS_TCL)
source $::env(FLOW_DIR)/clock_trunk_procs.tcl
set ::clock_tree_built 1
if {[llength $::lead_pins]} { unset_clock_latency $::lead_pins }
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# OFFSETS
set offsets {}
set channel [open $::env(BLOCK_CLOCK_OFFSETS)]
foreach {name slow_offset fast_offset} [read $channel] { dict set offsets $name [list $slow_offset $fast_offset] }
close $channel

proc ::um_point {point} { lmap value $point { expr {round($value * $::dbu)} } }

# PATHS
# From the port west along its row to the west strip, along the strip to the row of the pin's channel and
# then east to a point 3 um off the pin's edge. A pin in the port's own row, and the register tree's root,
# are reached directly.
set port_term [$block findBTerm $::env(CLOCK_TRUNK_NET)]
set ::port_net [$port_term getNet]
set port_box [[lindex [$port_term getBPins] 0] getBBox]
set ::port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
set ::port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::dbu}]
set ::strip_x [expr {$::env(TOP_STRIP) / 2.0}]

proc ::pin_path {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / $::dbu}]
  set pin_y [expr {$pin_y / $::dbu}]
  set distances [list [expr {$pin_x - [$box xMin] / $::dbu}] [expr {[$box xMax] / $::dbu - $pin_x}] \
    [expr {$pin_y - [$box yMin] / $::dbu}] [expr {[$box yMax] / $::dbu - $pin_y}]]
  set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  lassign [lindex {{-3 0} {3 0} {0 -3} {0 3}} $edge] dx dy
  set near_x [expr {$pin_x + $dx}]
  set near_y [expr {$pin_y + $dy}]
  if {$::port_y > [$box yMin] / $::dbu && $::port_y < [$box yMax] / $::dbu} {
    set path [list [list $::port_x $::port_y] [list $near_x $::port_y] [list $near_x $near_y]]
  } else {
    set path [list [list $::port_x $::port_y] [list $::strip_x $::port_y] [list $::strip_x $near_y] \
      [list $near_x $near_y]]
  }
  return [::min_path $path]
}

# A path shorter than CLOCK_TRUNK_MIN_PATH first runs down the west strip and back, so that its chain has
# as much wire as the longest ones and scales between the corners as they do.
proc ::min_path {path} {
  set short [expr {$::env(CLOCK_TRUNK_MIN_PATH) - [::path_length $path]}]
  if {$short <= 0} { return $path }
  set turn [expr {max($::port_y - $short / 2.0, 2.0)}]
  concat [list [list $::port_x $::port_y] [list $::strip_x $::port_y] [list $::strip_x $turn] \
    [list $::strip_x $::port_y]] [lrange $path 1 end]
}

proc ::path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# The point at distance s along the path
proc ::path_point {path s} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set segment [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$s <= $segment || $b eq [lindex $path end]} {
      set share [expr {$segment > 0 ? min(1.0, $s / $segment) : 0.0}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set s [expr {$s - $segment}]
  }
}

# CHAINS
# A chain of count cells of one kind from the port to the loads, stage i at (i - 1) / count of the path.
# Building it again removes the earlier one. Returns the cells' names.
proc ::build_chain {prefix path loads count cell} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "${prefix}_*" [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$block getNets] {
    if {[string match "${prefix}_*" [$net getName]]} { odb::dbNet_destroy $net }
  }
  set length [::path_length $path]
  set source $::port_net
  set names {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${prefix}_$stage
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [::um_point [::path_point $path [expr {$length * $stage / double($count)}]]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_net]
    $source setSigType CLOCK
    [$inst findITerm Y] connect $source
    lappend names $name
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  return $names
}

proc ::legal_places {} {
  detailed_placement
  estimate_parasitics -placement
}

# Sizes a chain so that measure, a command, comes nearest target (::swap_stages). A chain that cannot
# reach the target with every stage at the slowest or the fastest cell gains or loses a stage and is built
# and sized again. Returns the stage count and the error. The chain is legalized after it is built and
# after it is sized, since a swap changes a cell's width and legalizing moves cells; a last pass sizes it
# again in its legal places. The stage count follows the error at the slow corner.
proc ::size_chain {prefix path loads count targets measure} {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_TRUNK_TOLERANCE)
  for {set tries 0} {$tries < 16} {incr tries} {
    set names [::build_chain $prefix $path $loads $count [lindex $::cells $::middle]]
    ::legal_places
    ::swap_stages $names $targets $measure 2
    ::legal_places
    ::swap_stages $names $targets $measure 1
    ::legal_places
    set error [lindex [::errors $measure $targets] 0]
    set masters [lmap name $names { [[$block findInst $name] getMaster] getName }]
    if {$error < -$tolerance && [llength [lsearch -all -exact $masters [lindex $::cells 0]]] == $count} {
      incr count
    } elseif {$error > $tolerance && [llength [lsearch -all -exact $masters [lindex $::cells end]]] == $count && $count > 1} {
      incr count -1
    } else {
      return [list $count $error $names]
    }
  }
  error "clock trunk: $prefix found no chain within $tolerance ps of [format %.1f [lindex $targets 0]] ps"
}

# BLOCK CHAINS AT THEIR FASTEST
# Each block pin with the fewest stages that its path asks for, every one the fastest cell: the earliest
# that its flops can arrive is that arrival plus its offset.
set blocks {}
set earliest 0.0
set index 0
foreach pin $::trunk_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set master [[[$block findInst $inst_name] getMaster] getName]
  if {![dict exists $offsets $master]} { error "clock trunk: no flop offset for $master in $::env(BLOCK_CLOCK_OFFSETS)" }
  set path [::pin_path $iterm]
  set count [expr {max(1, int(ceil([::path_length $path] / $::env(CLOCK_TRUNK_STEP))))}]
  ::build_chain clktrunk_$index $path [list $iterm] $count [lindex $::cells end]
  ::legal_places
  set arrival [::pin_slow $iterm]
  set offset [lindex [dict get $offsets $master] 0]
  set earliest [expr {max($earliest, $arrival + $offset)}]
  puts [format "clock trunk: %s at its fastest %.1f ps with %d stages over %.0f um, its flops %.1f ps" \
    $inst_name $arrival $count [::path_length $path] [expr {$arrival + $offset}]]
  lappend blocks [list $index $iterm $path $count [dict get $offsets $master] $inst_name]
  incr index
}

# REGISTER CHAIN
# The tree's root moves behind a chain from the port, placed along the way to it, sized so that the top's
# registers' mean meets R.
set tree_mean [::own_slow]
set reference [expr {max($earliest + $::env(CLOCK_TRUNK_MARGIN), $tree_mean + $::env(CLOCK_TRUNK_MARGIN))}]
puts [format "clock trunk: the tree's own mean %.1f ps, the reference R %.1f ps" $tree_mean $reference]
set roots {}
foreach iterm [$::port_net getITerms] {
  if {![string match clktrunk_* [[$iterm getInst] getName]]} { lappend roots $iterm }
}
if {![llength $roots]} { error "clock trunk: the tree has no root on $::env(CLOCK_TRUNK_NET)" }
lassign [[lindex $roots 0] getAvgXY] found root_x root_y
set root_path [::min_path [list [list $::port_x $::port_y] [list [expr {$root_x / $::dbu}] $::port_y] \
  [list [expr {$root_x / $::dbu}] [expr {$root_y / $::dbu}]]]]
# The chain takes about 25 ps a stage. A chain sized late keeps a stage that only its fastest cells
# everywhere would give up, so both counts about that estimate are sized, and the nearer to R is built
# again (run TW7: with the tree's own mean at 356.0 ps the rounded-up 9 stages stayed 15.7 ps late).
set estimate [expr {($reference - $tree_mean) / 25.0}]
set best_count 0
set best_error Inf
foreach count [lsort -unique -integer [list [expr {max(1, int(floor($estimate)))}] [expr {max(1, int(ceil($estimate)))}]]] {
  lassign [::size_chain clktrunk_root $root_path $roots $count [list $reference] ::own_slow] built error names
  puts [format "clock trunk: registers behind %d stages tried, mean %+.1f ps off R" $built $error]
  if {abs($error) < abs($best_error)} {
    set best_count $built
    set best_error $error
  }
}
lassign [::size_chain clktrunk_root $root_path $roots $best_count [list $reference] ::own_slow] count error names
set trunk_cells $names
puts [format "clock trunk: registers behind %d stages, mean %+.1f ps off R" $count $error]

# BLOCK CHAINS
# The targets at the fast corner follow the registers' mean there, as the register chain left it. More
# stages put more of a chain's delay in cells and less in wire, which scales the chain between the
# corners as the registers' tree scales, so each chain is sized at its fewest stages and at up to
# CLOCK_TRUNK_EXTRA_STAGES more, and the count that meets both corners best is built again.
set fast_mean [lindex [::own_means] 1]
set report {}
foreach entry $blocks {
  lassign $entry index iterm path count offset inst_name
  set targets [list [expr {$reference - [lindex $offset 0]}] [expr {$fast_mean - [lindex $offset 1]}]]
  set best_count $count
  set best_cost Inf
  for {set extra 0} {$extra <= $::env(CLOCK_TRUNK_EXTRA_STAGES)} {incr extra} {
    lassign [::size_chain clktrunk_$index $path [list $iterm] [expr {$count + $extra}] $targets [list ::pin_arrivals $iterm]] \
      built error names
    set cost [::cost [::errors [list ::pin_arrivals $iterm] $targets]]
    puts [format "clock trunk: %s with %d stages, %.1f ps off both targets" $inst_name $built $cost]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_count $built
    }
    if {$built != $count + $extra} break
  }
  lassign [::size_chain clktrunk_$index $path [list $iterm] $best_count $targets [list ::pin_arrivals $iterm]] count error names
  lappend trunk_cells {*}$names
  lappend report [list $inst_name $iterm $count $offset $index]
}

# LAST PASSES
# Each chain was sized after the earlier ones, whose legalizing moved cells of the tree and of the other
# chains. Every chain is sized again and legalized, then sized by threshold alone, which moves no cell,
# until every arrival lies within the limit.
set ::root_names [lsearch -all -inline -glob $trunk_cells clktrunk_root_*]
# The register chain is sized at the fast corner too, towards the blocks' mean there: the blocks' own
# trees scale between the corners otherwise than the top's, so a chain at one corner alone leaves all the
# blocks on one side of the registers at the other.
proc ::blocks_fast_error {} {
  upvar report report
  set fast_mean [lindex [::own_means] 1]
  set total 0.0
  foreach entry $report {
    lassign $entry inst_name iterm count offset
    set total [expr {$total + [lindex [::pin_arrivals $iterm] 1] + [lindex $offset 1] - $fast_mean}]
  }
  expr {$total / [llength $report]}
}
proc ::resize_all {same_size} {
  upvar report report reference reference trunk_cells trunk_cells
  set fast_target [expr {[lindex [::own_means] 1] + [::blocks_fast_error]}]
  ::swap_stages $::root_names [list $reference $fast_target] ::own_means 1 $same_size
  set fast_mean [lindex [::own_means] 1]
  foreach entry $report {
    lassign $entry inst_name iterm count offset index
    set targets [list [expr {$reference - [lindex $offset 0]}] [expr {$fast_mean - [lindex $offset 1]}]]
    ::swap_stages [lsearch -all -inline -glob $trunk_cells clktrunk_${index}_*] $targets [list ::pin_arrivals $iterm] 1 $same_size
  }
}

# The worst errors at the slow and the fast corner
proc ::worst_errors {} {
  upvar report report reference reference
  lassign [::own_means] slow_mean fast_mean
  set slow [expr {abs($slow_mean - $reference)}]
  set fast 0.0
  foreach entry $report {
    lassign $entry inst_name iterm count offset
    lassign [::pin_arrivals $iterm] slow_arrival fast_arrival
    set slow [expr {max($slow, abs($slow_arrival - $reference + [lindex $offset 0]))}]
    set fast [expr {max($fast, abs($fast_arrival - $fast_mean + [lindex $offset 1]))}]
  }
  list $slow $fast
}
set last_fast Inf
for {set round 0} {$round < 4} {incr round} {
  ::resize_all 1
  lassign [::worst_errors] slow fast
  puts [format "clock trunk: round %d, worst arrival %.1f ps off its target at %s, %.1f ps at %s" $round $slow $::slow $fast $::fast]
  if {$slow <= $::env(CLOCK_TRUNK_LIMIT) && ($fast <= $::env(CLOCK_TRUNK_FAST_LIMIT) || $fast > $last_fast - 0.5)} break
  set last_fast $fast
  ::resize_all 0
  ::legal_places
}

set_dont_touch [get_cells $trunk_cells]
global_connect

# ARRIVALS
set failed 0
lassign [::own_means] slow_mean fast_mean
puts [format "clock trunk: registers' mean %+.1f ps off R %.1f ps at %s, %.1f ps at %s" \
  [expr {$slow_mean - $reference}] $reference $::slow $fast_mean $::fast]
if {abs($slow_mean - $reference) > $::env(CLOCK_TRUNK_LIMIT)} { set failed 1 }
foreach entry $report {
  lassign $entry inst_name iterm count offset
  lassign [::pin_arrivals $iterm] slow_arrival fast_arrival
  set slow_error [expr {$slow_arrival - $reference + [lindex $offset 0]}]
  set fast_error [expr {$fast_arrival - $fast_mean + [lindex $offset 1]}]
  puts [format "clock trunk: %s %d stages, flops %+.1f ps off the registers at %s, %+.1f ps at %s" \
    $inst_name $count $slow_error $::slow $fast_error $::fast]
  if {abs($slow_error) > $::env(CLOCK_TRUNK_LIMIT) || abs($fast_error) > $::env(CLOCK_TRUNK_FAST_LIMIT)} { set failed 1 }
}
if {$failed} {
  error "clock trunk: an arrival lies more than $::env(CLOCK_TRUNK_LIMIT) ps at $::slow or $::env(CLOCK_TRUNK_FAST_LIMIT) ps at $::fast off its target"
}

source $::env(FLOW_DIR)/cts_repair.tcl

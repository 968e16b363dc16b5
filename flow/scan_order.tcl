set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::order_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "" }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::order_is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The flop whose QN reaches the net through buffers and inverters, or "".
proc ::order_source_flop {net} {
  while 1 {
    set iterm [::order_driver $net]
    if {$iterm eq ""} { return "" }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
    if {![::order_is_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

proc ::order_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc ::order_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A removed SI load can leave buffers of the old link that drive nothing.
proc ::order_prune {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} return
    set iterm [::order_driver $net]
    if {$iterm eq ""} {
      if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
      return
    }
    set inst [$iterm getInst]
    if {![::order_is_buffer $inst]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::order_pruned
    set net $input
  }
}

# CHAINS AS STITCHED
# Each chain is walked back from the buffer at its scan output port to the first flop, whose SI net is
# the chain's head: a scan input, its port buffer or, at the top, a partition's scan output.
set chains {}
set on_chain {}
dict for {root numbers} $::env(SCAN_CHAINS) {
  foreach chain $numbers {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan order: no net on scan_out\[$chain\]" }
    set tail [::order_driver [$port getNet]]
    if {$tail eq "" || ![string match BUF* [[[$tail getInst] getMaster] getName]]} {
      error "scan order: scan_out\[$chain\] has no output buffer"
    }
    set tail [$tail getInst]
    set members {}
    set flop [::order_source_flop [[$tail findITerm A] getNet]]
    while {$flop ne ""} {
      if {[dict exists $on_chain $flop]} { error "scan order: [$flop getName] is reached twice" }
      dict set on_chain $flop $chain
      set members [linsert $members 0 $flop]
      set head [[$flop findITerm SI] getNet]
      set flop [::order_source_flop $head]
    }
    if {![llength $members]} { error "scan order: chain $chain has no flops" }
    dict set chains $chain [list $head $members $tail]
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
if {$flops != [dict size $on_chain]} {
  error "scan order: [dict size $on_chain] of $flops scan flops are on the chains"
}

# CLOCK TREE
# A flop's group is the cell that drives its CLK net: a leaf buffer, a clock gate or an inverter. The
# groups hang below the tree's cells up to the clock port.
set ::order_parent {}
proc ::order_tree_cell {iterm} {
  upvar #0 ::order_parent parent
  if {$iterm eq ""} { return ROOT }
  set inst [$iterm getInst]
  if {[dict exists $parent $inst]} { return $inst }
  set up ROOT
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set up [::order_tree_cell [::order_driver [$input getNet]]]
      break
    }
  }
  dict set parent $inst $up
  return $inst
}
set group_of {}
set ::order_place {}
dict for {flop chain} $on_chain {
  dict set group_of $flop [::order_tree_cell [::order_driver [[$flop findITerm CLK] getNet]]]
  dict set ::order_place $flop [$flop getLocation]
}

# ORDER
# Each chain visits the tree depth first, so that it crosses between branches only where it leaves a
# subtree, and goes on to the sibling subtree with the flop nearest to where it stands. Siblings sorted
# by clock arrival, latest first, gave a fifth more chain wire in the merge, whose leaf groups
# interleave, and no fewer crossings under the hold margin. Within a group the flops follow the nearest
# neighbour, improved by exchanging segments (2-opt).
proc ::order_gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ::order_nearest {point flops} {
  set best -1
  set at 0
  set index 0
  foreach flop $flops {
    set gap [::order_gap $point [dict get $::order_place $flop]]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set at $index
    }
    incr index
  }
  list $at $best
}

# An open path from a fixed point, its end free.
proc ::order_two_opt {start flops} {
  set points [list $start {*}[lmap flop $flops { dict get $::order_place $flop }]]
  set path [list {} {*}$flops]
  set count [llength $points]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set before [lindex $points [expr {$i - 1}]]
      set first [lindex $points $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lindex $points $j]
        set gain [expr {[::order_gap $before $first] - [::order_gap $before $last]}]
        if {$j + 1 < $count} {
          set after [lindex $points [expr {$j + 1}]]
          set gain [expr {$gain + [::order_gap $last $after] - [::order_gap $first $after]}]
        }
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set first [lindex $points $i]
          set better 1
        }
      }
    }
  }
  lrange $path 1 end
}

proc ::order_visit {node} {
  upvar #0 ::order_children children ::order_groups groups ::order_list order ::order_under under \
    ::order_point point
  if {[dict exists $groups $node]} {
    set start $point
    set left [dict get $groups $node]
    set path {}
    while {[llength $left]} {
      set at [lindex [::order_nearest $point $left] 0]
      lappend path [lindex $left $at]
      set point [dict get $::order_place [lindex $left $at]]
      set left [lreplace $left $at $at]
    }
    set path [::order_two_opt $start $path]
    lappend order {*}$path
    set point [dict get $::order_place [lindex $path end]]
  }
  if {![dict exists $children $node]} return
  set left [dict get $children $node]
  while {[llength $left]} {
    set best -1
    set index 0
    foreach child $left {
      set gap [lindex [::order_nearest $point [dict get $under $child]] 1]
      if {$best < 0 || $gap < $best} {
        set best $gap
        set at $index
      }
      incr index
    }
    set child [lindex $left $at]
    set left [lreplace $left $at $at]
    ::order_visit $child
  }
}

set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set ::order_pruned 0
set report {}
set crossings {}
set old_length 0.0
set new_length 0.0
dict for {chain entry} $chains {
  lassign $entry head members tail
  set groups {}
  foreach flop $members { dict lappend groups [dict get $group_of $flop] $flop }
  set children {}
  set under {}
  dict for {group flops} $groups {
    set node $group
    while {$node ne "ROOT"} {
      dict lappend under $node {*}$flops
      set up [dict get $::order_parent $node]
      if {![dict exists $children $up] || $node ni [dict get $children $up]} { dict lappend children $up $node }
      set node $up
    }
  }
  set ::order_children $children
  set ::order_groups $groups
  set ::order_under $under
  set ::order_list {}

  # The walk starts at the cell that drives the head, where there is one.
  set ::order_point [dict get $::order_place [lindex $members 0]]
  set driver [::order_driver $head]
  if {$driver ne ""} { set ::order_point [[$driver getInst] getLocation] }
  ::order_visit ROOT
  set order $::order_list

  # A synchronizer's first stage must not end a chain.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [::order_matches [[lindex $order $end] getName] $not_last]} { incr end -1 }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
    set old_length [expr {$old_length + [::order_distance $a $b] / double($dbu)}]
  }

  # RESTITCH
  set old_nets {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  # The port buffer is kept from repair, which also bars its pins from being moved.
  set tail_pin [$tail findITerm A]
  lappend old_nets [$tail_pin getNet]
  set kept [$tail isDoNotTouch]
  $tail setDoNotTouch 0
  $tail_pin disconnect
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set source [$flop findITerm QN]
    set previous [$source getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $source connect $previous
    }
  }
  $tail_pin connect $previous
  $tail setDoNotTouch $kept
  foreach net [lsort -unique $old_nets] {
    if {$net ne $head} { ::order_prune $net }
  }

  set count 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set new_length [expr {$new_length + [::order_distance $a $b] / double($dbu)}]
    if {[dict get $group_of $a] ne [dict get $group_of $b]} {
      lappend crossings $b
      incr count
    }
  }
  lappend report "chain $chain: [llength $order] flops in [dict size $groups] clock groups, $count crossings"
}
estimate_parasitics -placement

# CROSSINGS WITH A HOLD NEED
# A crossing still under the hold margin at the fast corner gets one HB4xp67 ahead of its SI. A shift
# path has nearly a cycle of setup slack, so the longest delay cell of the kit costs nothing there, and
# hold repair afterwards only meets what that cell left.
set delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
set delays 0
foreach flop $crossings {
  set si [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == SI"]
  set slack [get_property $si slack_min]
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} continue
  set delay [odb::dbInst_create $block $delay_master scan_delay_$delays]
  $delay setLocation {*}[$flop getLocation]
  $delay setPlacementStatus PLACED
  set input [[$flop findITerm SI] getNet]

  # A net named as its cell breaks the written netlist, and sign-off then found no parasitics on it.
  set output [odb::dbNet_create $block scan_delay_net_$delays]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $output
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $output
  incr delays
}
global_connect
estimate_parasitics -placement

lappend report "[llength $crossings] crossings, $delays delay cells, $::order_pruned buffers of old links removed" \
  "chain wire [format %.0f $old_length] um as stitched, [format %.0f $new_length] um in clock order"
set channel [open $::env(REPORTS_DIR)/4_scan_order.txt w]
foreach line $report {
  puts $channel $line
  puts "scan order: $line"
}
close $channel

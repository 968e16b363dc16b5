# Five-level lane: the four-level lane's columns (its procedures are sourced with it), with the tree banks
# arranged again for five levels and the header columns spread over the taller core.
source $::env(FLOW_DIR)/prs_lane/macros.tcl
if {[llength $tree] != 5} { error "five-level lane macros: found [llength $tree] tree banks" }

# TREE COLUMNS
# Bank i holds tree level i + 1. The addresses of levels 2 to 5 come from the key pipeline's node selects,
# so their banks take both columns that face its channel: levels 2 and 3 in MY with their pins on its west
# side, levels 4 and 5 in R0 on its east side. The four-level third column, back to back with levels 3 and
# 4, would turn the fifth bank's pins to the vector channel, away from the key. Level 1's address comes from
# the tenant base and the state, ahead of the key, and its data waits idle cycles before the first select,
# so level 1 takes that third column, whose pins face the vector channel. The lane's width grows by that
# column alone; every channel keeps its four-level width and the link channel at the east end takes the
# rest.
#
# HEIGHT
# The five-level core is 2.97 um taller. The header columns stand as before but with their gaps widened
# from 0.6 to 2.6 um: in the four-level lane the traffic across the two header columns that stand back to
# back could cross them only on M6 above the macros, and global routing overflowed there. The columns
# from the field table east stand 2.9 um up in place of 1.7, which widens the strip without rows below
# them for the extract stage's key and data and the link pins.
# The four-level placement locks each macro and would overlap the new one, so every macro is unlocked
# and set aside above the die, apart from the others, before it is placed again.
set aside 0
foreach name [concat $header $vector $context $field $tree] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation 0 [expr {[[[ord::get_db_block] getDieArea] yMax] + (1 + $aside) * 100000}]
  incr aside
}
set header_gap 2.6
set east_lift 2.9
set x 0.0
foreach {channel names orientation lift gap} [list \
    16 [lrange $header 0 2] MY 0 $header_gap \
    24 [lrange $header 3 5] R0 0 $header_gap \
     0 [concat [lrange $header 6 7] $context] MY 0 $header_gap \
    48 $field R0 $east_lift 0.6 \
     0 [lrange $tree 1 2] MY $east_lift 0.6 \
    44 [lrange $tree 3 4] R0 $east_lift 0.6 \
     0 [lindex $tree 0] MY $east_lift 0.6 \
    32 [lrange $vector 0 1] R0 $east_lift 0.6 \
     0 [lrange $vector 2 3] MY $east_lift 0.6] {
  set x [::lane_column $names [expr {$x + $channel}] $orientation $lift]
  # The four-level procedure stacks with 0.6 um gaps; each further macro of a column moves up by the rest.
  set extra [expr {$gap - 0.6}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The top macro moves first, so that no move overlaps a macro not yet moved.
  for {set index [expr {[llength $names] - 1}]} {$index > 0} {incr index -1} {
    set name [lindex $names $index]
    if {$extra > 0} {
      set inst [[ord::get_db_block] findInst $name]
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      place_macro -macro_name $name -location [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu) + $index * $extra}]] -orientation $orientation
    }
  }
}

# POCKET ABOVE LEVEL 1
# Level 1's bank fills half of its column, and the rows above it lie between the key column's halo and the
# vector channel. The first of them has its lower rail on the edge of the bank's supply halo, where the
# grid puts no via, so that rail met the straps only at its east end, and a clock buffer on it saw a
# static drop of 1.39% against the partition's 1.0%. The rows of the pocket's lowest 2.6 um are cut
# before the taps go in; cutting the whole pocket cost 720 um2 of rows and the lane's placement more.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level1 [[$block findInst [lindex $tree 0]] getBBox]
set pocket_x0 [[[$block findInst [lindex $tree 4]] getBBox] xMax]
set pocket_x1 [$level1 xMax]
set pocket_y0 [$level1 yMax]
set pocket_y1 [expr {$pocket_y0 + round(2.6 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $pocket_y0 || [$box yMin] >= $pocket_y1 || [$box xMax] <= $pocket_x0 || [$box xMin] >= $pocket_x1} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set pieces {}
  if {$pocket_x0 > $origin_x} {
    lappend pieces $origin_x [expr {($pocket_x0 - $origin_x) / $pitch}]
  }
  set start [expr {$origin_x + (($pocket_x1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
  if {$start < [$box xMax]} {
    lappend pieces $start [expr {([$box xMax] - $start) / $pitch}]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set part 0
  foreach {x sites} $pieces {
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $x $origin_y $orient $direction $sites $pitch
    }
    incr part
  }
}

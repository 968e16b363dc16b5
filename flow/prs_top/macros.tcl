set block [ord::get_db_block]

proc ::top_blocks {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# BLOCKS
# Rows from north to south: APB strip, lane 0, lane 1, middle row (top logic west, merge east), lane 2,
# lane 3. Lanes 2 and 3 are mirrored about the x axis, so that their link and table pins face the middle row.
set lanes [::top_blocks prs_lane]
set merge [::top_blocks prs_merge]
if {[llength $lanes] != 4 || [llength $merge] != 1} {
  error "top blocks: found [llength $lanes] lanes and [llength $merge] merges"
}

foreach name $lanes row {LANE0_Y LANE1_Y LANE2_Y LANE3_Y} orientation {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $::env(TOP_STRIP) $::env($row)] -orientation $orientation
}
place_macro -macro_name $merge -location [list $::env(MERGE_X) $::env(MIDDLE_Y)] -orientation R0

# RESERVED M7
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
for {set band 0} {$band < $::env(M7_BAND_COUNT)} {incr band} {
  set x0 [expr {$::env(M7_BAND_X0) + $band * $::env(M7_BAND_PITCH)}]
  set x1 [expr {$x0 + $::env(M7_BAND_WIDTH)}]
  odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] [$die yMin] [expr {round($x1 * $dbu)}] [$die yMax]
}

# TOP LOGIC
# The APB slave, the table-access sequencer and the reset synchronizers are kept in the middle row west
# of the merge. Left to the placer, they crowded the channel under lane 1 beside the table pins, where
# the command and answer buses of lanes 0 and 1 pass, and global routing overflowed there.
# The region keeps 3 um from the merge and from the channel under lane 1. With 1 um the sequencer
# packed against that corner, and the tree after CTS had 51 ps of register skew against 12 ps with 3 um
# (runs/top_overflow.rst, run T6).
set margin 1.0
set corner_margin 3.0
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($::env(TOP_STRIP) + $margin) * $dbu)}] \
  [expr {round(($::env(MIDDLE_Y) + $margin) * $dbu)}] [expr {round(($::env(MERGE_X) - $corner_margin) * $dbu)}] \
  [expr {round(($::env(MIDDLE_Y) + $::env(MERGE_HEIGHT) - $corner_margin) * $dbu)}]
set group [odb::dbGroup_create $region top_logic]
set fenced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^(u_apb|u_access|u_core_reset_sync|u_apb_reset_sync|u_core_status_sync)[.]} [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "top logic: $fenced cells kept west of the merge"

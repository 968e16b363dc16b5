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

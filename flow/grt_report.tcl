# OVERFLOW
# The count is read from the router's gcell grid in this session, after the stage's last route. The
# congestion report of that route is no count: a route that ends without overflow writes none, or
# writes the markers that an earlier route of the session left in the database.
if {![grt::have_routes]} {
  error "grt report: FAIL, no global route in this session, so no overflow to count"
}
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "grt report: FAIL, the database holds no gcell grid of the router"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
if {$columns == 0 || $rows == 0} {
  error "grt report: FAIL, the router's gcell grid is empty"
}

set overflow 0
set layer_notes {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set excess 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set usage [$grid getUsage $layer $x $y]
      set capacity [$grid getCapacity $layer $x $y]
      if {![string is double -strict $usage] || ![string is double -strict $capacity]} {
        error "grt report: FAIL, unreadable usage '$usage' or capacity '$capacity' on [$layer getName]"
      }
      if {$usage > $capacity} { set excess [expr {$excess + $usage - $capacity}] }
    }
  }
  if {$excess > 0} { lappend layer_notes "[$layer getName] [format %.0f $excess]" }
  set overflow [expr {$overflow + $excess}]
}
set overflow [format %.0f $overflow]
puts "grt report: overflow $overflow tracks over ${columns}x$rows gcells[expr {[llength $layer_notes] ? " ([join $layer_notes {, }])" : ""}]"

set ::stage_notes [list "overflow $overflow"]
set ::env(STAGE) 5_1_grt
source $::env(FLOW_DIR)/stage_summary.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ::lane_core_x [expr {[$core xMin] / double($dbu)}]
set ::lane_core_y [expr {[$core yMin] / double($dbu)}]

proc ::lane_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Stacks the macros upwards from the core's bottom edge in a column whose west edge is x microns from the
# core's west edge, with a gap that keeps their snapped outlines apart. A narrower macro keeps its pin edge
# on the column's. Returns the column's east edge.
proc ::lane_column {names x orientation} {
  if {![llength $names]} { return $x }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [tcl::mathfunc::max {*}[lmap name $names { [[$block findInst $name] getMaster] getWidth }]]
  set y $::lane_core_y
  foreach name $names {
    set inst [$block findInst $name]
    set left $x
    if {$orientation eq "MY"} {
      set left [expr {$x + ($width - [[$inst getMaster] getWidth]) / double($dbu)}]
    }
    place_macro -macro_name $name -location [list [expr {$::lane_core_x + $left}] $y] -orientation $orientation
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + 0.6}]
  }
  return [expr {$x + $width / double($dbu)}]
}

# MACROS BY ROLE
set header [::lane_macros fakeregfile_64x64 *gen_header*]
set vector [::lane_macros fakeregfile_64x64 *gen_vector*]
set context [::lane_macros fakeregfile_32x46 *]
set field [::lane_macros fakeram_256x128 *]
set tree [::lane_macros fakeram_256x64 *]
if {[llength $header] != 8 || [llength $vector] != 4 || [llength $context] != 1 || [llength $field] != 1} {
  error "lane macros: found [llength $header] header, [llength $vector] vector, [llength $context] context and [llength $field] field macros"
}

# COLUMNS
# Columns from west to east follow the transition: header banks, rotator, field table, tree, vector banks.
# A column in R0 has its pins on its west edge and one in MY on its east edge, so every pin edge faces a
# logic channel and the M4 pins stay horizontal. Each row gives the logic channel west of a column (um), then the column. Two columns that stand back to
# back have no channel between them. The link channel takes what is left at the east end. The tree has
# TREE_LEVELS banks (4 to 6) of which the third column holds those past the fourth.
set x 0.0
foreach {channel names orientation} [list \
    16 [lrange $header 0 2] MY \
    24 [lrange $header 3 5] R0 \
     0 [concat [lrange $header 6 7] $context] MY \
    48 $field R0 \
     0 [lrange $tree 0 1] MY \
    44 [lrange $tree 2 3] R0 \
     0 [lrange $tree 4 end] MY \
    32 [lrange $vector 0 1] R0 \
     0 [lrange $vector 2 3] MY] {
  set x [::lane_column $names [expr {$x + $channel}] $orientation]
}

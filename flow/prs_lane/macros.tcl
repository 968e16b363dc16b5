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

# Stacks the macros upwards from lift microns above the core's bottom edge in a column whose west edge is x
# microns from the core's west edge, with a gap that keeps their snapped outlines apart. A narrower macro
# keeps its pin edge on the column's. Returns the column's east edge.
proc ::lane_column {names x orientation lift} {
  if {![llength $names]} { return $x }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [tcl::mathfunc::max {*}[lmap name $names { [[$block findInst $name] getMaster] getWidth }]]
  set y [expr {$::lane_core_y + $lift}]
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
# logic channel and the M4 pins stay horizontal. Each row gives the logic channel west of a column (um), the
# column, its orientation and its lift above the core's bottom edge (um). Two columns that stand back to
# back have no channel between them. The link channel takes what is left at the east end. The tree has
# TREE_LEVELS banks (4 to 6) of which the third column holds those past the fourth.
# The columns from the field table east stand 1.7 um up, all that the tree column leaves below the core's
# top edge. Below them lies a 2.8 um strip with no rows, in place of 1.1 um, for the extract stage's key
# and data that run along the bottom rows from the west channel to the tree channel, and for the link pins
# under the tree and vector columns. Back-to-back columns keep the same lift, so that the gaps between
# their stacked macros stay in line. The header columns stay down: their tops have only 1.1 um of room.
set x 0.0
foreach {channel names orientation lift} [list \
    16 [lrange $header 0 2] MY 0 \
    24 [lrange $header 3 5] R0 0 \
     0 [concat [lrange $header 6 7] $context] MY 0 \
    48 $field R0 1.7 \
     0 [lrange $tree 0 1] MY 1.7 \
    44 [lrange $tree 2 3] R0 1.7 \
     0 [lrange $tree 4 end] MY 1.7 \
    32 [lrange $vector 0 1] R0 1.7 \
     0 [lrange $vector 2 3] MY 1.7] {
  set x [::lane_column $names [expr {$x + $channel}] $orientation $lift]
}

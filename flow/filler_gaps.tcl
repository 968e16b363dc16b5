# A cell of no group must stay clear of every region, a cell of a group inside its region's boxes.
proc filler_fits {inst region} {
  set cell [$inst getBBox]
  foreach candidate [[ord::get_db_block] getRegions] {
    foreach box [$candidate getBoundaries] {
      set overlaps [expr {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]
        && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]}]
      set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
      if {[$candidate getName] eq $region} {
        if {$inside} { return 1 }
      } elseif {$overlaps} {
        return 0
      }
    }
  }
  return [expr {$region eq ""}]
}

# Places cells added on a routed layout. Each takes the place of the nearest filler that is wide enough
# beside its anchor cell, and joins the anchor's placement group. A filler inside another group's region
# is no place for it, since legalization would move the cell out of the region, up to 117 um away in
# one try. The rows are then legalized with every other cell locked. ANCHORS is a list of cell and
# anchor names, both as the database gives them; LABEL starts each line of the log.
proc place_in_filler_gaps {label anchors} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FILLERS
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(FILL_CELLS) {
      if {[string match $pattern $master]} { lappend fillers $inst; break }
    }
  }

  # NEAREST GAP
  set added {}
  foreach {name anchor} $anchors {
    set inst [$block findInst $name]
    set anchor_inst [$block findInst $anchor]
    if {$inst eq "NULL" || $anchor_inst eq "NULL"} {
      error "$label: no cell $name or no anchor $anchor in the database"
    }
    lappend added $name
    set width [[$inst getMaster] getWidth]
    set group [$anchor_inst getGroup]
    set region ""
    if {$group ne "NULL"} {
      $group addInst $inst
      if {[$group getRegion] ne "NULL"} { set region [[$group getRegion] getName] }
    }
    lassign [$anchor_inst getLocation] x y
    set best ""
    foreach filler $fillers {
      if {[[$filler getMaster] getWidth] < $width} continue
      if {![filler_fits $filler $region]} continue
      lassign [$filler getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $filler
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "$label: no filler gap wide enough for $name" }
    lassign [$best getLocation] fx fy
    set orientation [$best getOrient]
    set fillers [lsearch -all -inline -not -exact $fillers $best]
    odb::dbInst_destroy $best
    place_inst -name $name -location [list [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]] \
      -orientation $orientation -status PLACED
    puts [format "%s cell %s at (%.3f, %.3f), %.1f um from its anchor %s" $label $name \
      [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] [expr {double($best_distance) / $dbu}] $anchor]
  }

  # LEGALIZATION
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}

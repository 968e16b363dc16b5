# LIMITS
# Liberty gives the tie cells no load limit, so a shared tie is held to what the library lets its smallest
# inverter drive (INVx1, 46.08 fF at SS). Eight SRAM write-mask pins at 5 fF and 10 um of wire at
# 0.19 fF/um come to 41.9 fF. The short wire also keeps a glitch coupled onto one branch small against
# the pins' own load, and keeps each tie net in the channel beside its macro.
set ::tie_fanout 8
set ::tie_distance 10.0

proc ::tie_kind {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type in {CORE_TIEHIGH CORE_TIELOW} ? $type : ""}]
}

proc ::tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::tie_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# CHECK
# Fanout always; on a legal placement also the distance from each tie to every load.
proc ::tie_check {block placed} {
  set dbu [$block getDbUnitsPerMicron]
  set failures {}
  set ties 0
  set loads 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {[::tie_kind $inst] eq ""} continue
    incr ties
    set output [::tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName] drives nothing"
      continue
    }
    set count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    incr loads $count
    if {$count > $::tie_fanout} {
      lappend failures "[$inst getName] drives $count loads"
    }
    if {!$placed} continue
    lassign [::tie_xy $output] tie_x tie_y
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [::tie_xy $iterm] x y
      set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $::tie_distance} {
        lappend failures "[$inst getName] lies [format %.2f $distance] um from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set line "tie check: $ties ties, $loads loads, fanout at most $::tie_fanout"
  if {$placed} { append line ", farthest load [format %.2f $farthest] um, at most $::tie_distance um" }
  puts $line
  if {!$ties} { puts "tie check: no tie cells" }
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "tie check: FAIL $failure" }
    error "tie check: [llength $failures] failures"
  }
}

# SHARING
proc ::tie_share {block} {
  # LOADS
  # A tie that is fixed or dont_touch, or whose net is dont_touch or reaches a port, keeps its loads.
  set dbu [$block getDbUnitsPerMicron]
  set before 0
  set entries {}
  foreach inst [$block getInsts] {
    set kind [::tie_kind $inst]
    if {$kind eq ""} continue
    incr before
    if {[$inst isFixed] || [$inst isDoNotTouch]} continue
    set output [::tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [::tie_xy $iterm] x y
      lappend entries [list $kind $x $y $iterm $inst]
    }
  }

  # GROUPS
  # The first load left, by x and then y, starts a group, and the loads nearest to it join while the group
  # has room and its loads spread over no more than half the distance in width plus height. Every load then
  # lies within a quarter of the distance of the group's centre, and the rest is left for placement to move
  # the tie out of the macro's halo.
  set spread [expr {round($::tie_distance / 2 * $dbu)}]
  set groups {}
  foreach kind {CORE_TIEHIGH CORE_TIELOW} {
    set left [lsearch -all -inline -index 0 $entries $kind]
    while {[llength $left]} {
      set left [lsort -integer -index 1 [lsort -integer -index 2 $left]]
      lassign [lindex $left 0] - x_low y_low
      set x_high $x_low
      set y_high $y_low
      set group [lrange $left 0 0]
      set ranked [lsort -integer -index 0 [lmap entry [lrange $left 1 end] {
        list [expr {abs([lindex $entry 1] - $x_low) + abs([lindex $entry 2] - $y_low)}] $entry
      }]]
      set left {}
      foreach pair $ranked {
        lassign [lindex $pair 1] - x y
        set xs [list [expr {min($x_low, $x)}] [expr {max($x_high, $x)}]]
        set ys [list [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]]
        if {[llength $group] < $::tie_fanout && [lindex $xs 1] - [lindex $xs 0] + [lindex $ys 1] - [lindex $ys 0] <= $spread} {
          lappend group [lindex $pair 1]
          lassign $xs x_low x_high
          lassign $ys y_low y_high
        } else {
          lappend left [lindex $pair 1]
        }
      }
      lappend groups $group
    }
  }

  # SHARE
  # The first load's tie takes the group and starts global placement at the group's centre.
  set removed 0
  set shared {}
  foreach group $groups {
    if {[llength $group] < 2} continue
    set keeper [lindex $group 0 4]
    set net [[::tie_output $keeper] getNet]
    foreach member [lrange $group 1 end] {
      lassign $member - - - iterm tie
      if {$tie eq $keeper} continue
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr removed
      }
    }
    lappend shared $net

    set xs [lmap member $group { lindex $member 1 }]
    set ys [lmap member $group { lindex $member 2 }]
    set master [$keeper getMaster]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 - [$master getWidth] / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 - [$master getHeight] / 2}]
    $keeper setLocation $x $y
  }

  # The flow's repair gives every SRAM pin a tie of its own again unless the shared nets are dont_touch.
  foreach net $shared { $net setDoNotTouch 1 }
  puts "tie share: $before ties, [expr {$before - $removed}] after sharing, [llength $shared] of them shared"
}

# In the flow the script shares the ties of the loaded design. Run on its own, it checks the saved
# database TIE_CHECK_ODB of the results folder.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(RESULTS_DIR)/$::env(TIE_CHECK_ODB)
  ::tie_check [ord::get_db_block] 1
} else {
  ::tie_share [ord::get_db_block]
  ::tie_check [ord::get_db_block] 0
}

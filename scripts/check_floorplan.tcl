set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set figures {}

proc ::um {value} { expr {$value / $::dbu} }
proc ::fail {text} { lappend ::failures $text }
proc ::figure {name value} { lappend ::figures "$name $value" }

# FLOW SETTINGS
set config [read [open flow/$level/config.mk]]
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> top_layer
set expected_layer [dict get {prs_lane M6 prs_merge M6 prs_top M7} $level]
if {![info exists top_layer] || $top_layer ne $expected_layer} {
  ::fail "routing: the flow routes $level up to [expr {[info exists top_layer] ? $top_layer : {no layer}}], not $expected_layer"
}
set supply_top [dict get {prs_lane M6 prs_merge M6 prs_top M9} $level]
set supply_levels [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { dict set supply_levels [$layer getName] [$layer getRoutingLevel] }
    }
  }
}
set highest [[[ord::get_db_tech] findLayer $supply_top] getRoutingLevel]
dict for {name routing_level} $supply_levels {
  if {$routing_level > $highest} { ::fail "routing: supply wires on $name, above $supply_top" }
}

# CELLS AND UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[::um [$master getWidth]] * [::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} { lappend flops $inst }
}
set core_area [expr {[::um [$core dx]] * [::um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
::figure utilization_pct [format %.1f $utilization]
set targets {prs_lane 46.0 prs_merge 50.0}
if {[dict exists $targets $level] && abs($utilization - [dict get $targets $level]) > 1.0} {
  ::fail "utilization: [format %.1f $utilization]% against [dict get $targets $level]%"
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
::figure slvt_pct [format %.1f $slvt_pct]
if {$slvt_pct > 28.0} { ::fail "thresholds: SLVT is [format %.1f $slvt_pct]% of $cells cells, over 28%" }

# OUTLINE AND CHANNELS
if {$level eq "prs_top"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  ::figure aspect [format %.3f $ratio]
  if {abs($ratio - 1.5) > 0.01} { ::fail "outline: height is [format %.3f $ratio] times the width, not 1.5" }
  # Strips between a block and the die's west or east edge, and channels between stacked blocks. The
  # merge's west side faces the top logic, which is no channel.
  set boxes [lmap inst $macros { $inst getBBox }]
  foreach inst $macros {
    set box [$inst getBBox]
    set east [::um [expr {[$die xMax] - [$box xMax]}]]
    if {$east > 12.0} { ::fail "channels: the east strip beside [$inst getName] is [format %.2f $east] um, over 12" }
    if {[string match u_lane* [$inst getName]]} {
      set west [::um [expr {[$box xMin] - [$die xMin]}]]
      if {$west > 12.0} { ::fail "channels: the west strip beside [$inst getName] is [format %.2f $west] um, over 12" }
    }
    foreach other $boxes {
      if {[$other yMax] > [$box yMin] || [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
      set gap [::um [expr {[$box yMin] - [$other yMax]}]]
      set nearest 1
      foreach third $boxes {
        if {[$third yMin] >= [$other yMax] && [$third yMax] <= [$box yMin] && [$third xMax] > [$box xMin] && [$third xMin] < [$box xMax]} { set nearest 0 }
      }
      if {$nearest && $gap > 12.0} { ::fail "channels: the channel below [$inst getName] is [format %.2f $gap] um, over 12" }
    }
  }
} else {
  # Every macro's pin edge faces at least 10 um of free core, room for its hold buffers.
  foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} { ::fail "macros: [$inst getName] is $orientation, not R0 or MY" }
    set west [expr {$orientation eq "R0"}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    set room [::um [expr {$west ? $edge - [$core xMin] : [$core xMax] - $edge}]]
    foreach other $macros {
      if {$other eq $inst} continue
      set box2 [$other getBBox]
      if {[$box2 yMax] <= [$box yMin] || [$box2 yMin] >= [$box yMax]} continue
      if {$west && [$box2 xMax] <= $edge} { set room [expr {min($room, [::um [expr {$edge - [$box2 xMax]}]])}] }
      if {!$west && [$box2 xMin] >= $edge} { set room [expr {min($room, [::um [expr {[$box2 xMin] - $edge}]])}] }
    }
    if {$room < 10.0} { ::fail "channels: [$inst getName] has [format %.2f $room] um before its pin edge, under 10" }
  }
}

# KEEP-OUTS
# No cell stands within the rows' halo around a block or macro, which may differ in x and y.
set halo_x 2
set halo_y 2
regexp -line {^export MACRO_ROWS_HALO_X = (\S+)} $config -> halo_x
regexp -line {^export MACRO_ROWS_HALO_Y = (\S+)} $config -> halo_y
set margin_x [expr {round(($halo_x - 0.01) * $dbu)}]
set margin_y [expr {round(($halo_y - 0.01) * $dbu)}]
set close 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin_x && [$box xMin] < [$keep xMax] + $margin_x &&
        [$box yMax] > [$keep yMin] - $margin_y && [$box yMin] < [$keep yMax] + $margin_y} {
      incr close
      if {$close <= 5} { ::fail "keep-outs: [$inst getName] lies within $halo_x um (x) or $halo_y um (y) of [$macro getName]" }
    }
  }
}

# MACRO AND BLOCK ORIENTATION
if {$level eq "prs_top"} {
  foreach {name orientation} {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX u_merge R0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { ::fail "blocks: no $name"; continue }
    if {[$inst getOrient] ne $orientation} { ::fail "blocks: $name is [$inst getOrient], not $orientation" }
  }
}

# PIN SIDES
proc ::side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set sides [dict get {
  prs_lane {in_* left link_* bottom tbl_* bottom}
  prs_merge {vec_* right link0_* top link1_* top link2_* bottom link3_* bottom cfg_* left}
  prs_top {port* left vec_* right apb_* top pclk top presetn top scan_* top test_mode top clk left rst_n left}
} $level]
set layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { ::fail "pins: $name is not placed"; continue }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $expected_layer] getRoutingLevel]} {
    ::fail "pins: $name is on $layer, above $expected_layer"
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[::side $bterm] ne $side} { ::fail "pins: $name is on the [::side $bterm] edge, not $side" }
      if {[string match vec_* $name]} { dict set layers $layer 1 }
      break
    }
  }
}
if {$level eq "prs_merge" && [lsort [dict keys $layers]] ne {M4 M6}} {
  ::fail "pins: the vector pins are on [dict keys $layers], not M4 and M6"
}
if {$level eq "prs_lane"} {
  set link_x0 [expr {$::env(MERGE_X) - $::env(TOP_STRIP)}]
  set link_x1 [expr {$link_x0 + $::env(MERGE_WIDTH)}]
  foreach bterm [$block getBTerms] {
    if {![string match link_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [::um [$box xMin]]
    if {$x < $link_x0 || $x > $link_x1} { ::fail "pins: [$bterm getName] at x $x is not under the merge ($link_x0 to $link_x1)" }
  }
}

# RESERVED M7
if {$level eq "prs_top"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7" && [$box getDY] == [$die dy]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set reserved 0
  set end -1
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band x0 x1
    if {$x1 <= $end} continue
    set reserved [expr {$reserved + $x1 - max($x0, $end)}]
    set end $x1
  }
  set share [expr {100.0 * $reserved / [$die dx]}]
  ::figure reserved_m7_pct [format %.1f $share]
  if {$share < 33.3} { ::fail "M7: [format %.1f $share]% of the tracks are reserved, under a third" }
  set corridor0 [expr {round(($::env(TOP_STRIP) + $::env(LINK_X0)) * $dbu)}]
  set corridor1 [expr {round(($::env(TOP_STRIP) + $::env(LINK_X0) + 578 * $::env(LINK_PITCH)) * $dbu)}]
  foreach band $bands {
    lassign $band x0 x1
    if {$x1 > $corridor0 && $x0 < $corridor1} { ::fail "M7: a reserved band crosses the link corridor" }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $m7} continue
        foreach band $bands {
          lassign $band x0 x1
          if {[$box xMax] > $x0 && [$box xMin] < $x1} { ::fail "M7: a [$net getName] strap stands in a reserved band" }
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is walked back from its scan output through the SI pins. It must end at its scan input, or,
# in the top, at the merge, whose chains continue through the lanes.
proc ::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set chain_count [dict get {prs_lane 4 prs_merge 4 prs_top 5} $level]
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { ::fail "chains: no scan_out\[$chain\]"; continue }
  set net [$port getNet]
  set iterm [::driver $net]
  set length 0
  set last ""
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDF* $master]} {
      if {$last eq ""} { set last [$inst getName] }
      dict set on_chain [$inst getName] 1
      incr length
      set net [[$inst findITerm SI] getNet]
    } else {
      break
    }
    set iterm [::driver $net]
  }
  set head [lmap bterm [$net getBTerms] { $bterm getName }]
  set merge [expr {$iterm ne "" && [[$iterm getInst] getName] eq "u_merge"}]
  if {!($iterm eq "" && "scan_in\[$chain\]" in $head) && !($level eq "prs_top" && $merge)} {
    ::fail "chains: chain $chain does not lead back to its scan input or to the merge"
  }
  if {$length == 0} { ::fail "chains: chain $chain holds no flop" }
  if {[string match *meta_q* $last]} { ::fail "chains: chain $chain ends on the synchronizer flop $last" }
  ::figure chain_${chain}_flops $length
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} { ::fail "chains: $missing of [llength $flops] flops are on no chain" }

# REPORT
foreach line $figures { puts "check_floorplan $level: $line" }
foreach failure $failures { puts "check_floorplan $level: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "check_floorplan $level: PASS"

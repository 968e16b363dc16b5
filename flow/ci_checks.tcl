source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS AS WRITTEN
# Read again from the source, since the flow's own copy keeps only what matched.
with_output_to_variable sdc_log { read_sdc $::env(FLOW_SDC) }
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing|no such|empty)} $line]} {
    lappend failures "sdc: $line"
  }
}

if {$::env(CHECK_STAGE) eq "place"} {
  # TIMING SET-UP
  # Delay calculation warns here too, on the library's own arcs; only check_setup's findings count.
  with_output_to_variable setup_log { check_setup -verbose }
  set findings [lsearch -all -inline -not -regexp [split [string trim $setup_log] \n] {^\[(WARNING|INFO) }]
  if {[llength $findings]} {
    lappend failures "check_setup: [string range [join $findings { }] 0 400]"
  }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$::env(CHECK_STAGE) eq "floorplan"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    with_output_to_variable grid_log { catch {check_power_grid -net [$net getName]} }
    if {![string match "*All shapes on net [$net getName] are connected*" $grid_log]} {
      lappend failures "grid: [string range [string trim $grid_log] 0 400]"
    }
  }
}

set report $::env(REPORTS_DIR)/ci_$::env(CHECK_STAGE).txt
set channel [open $report w]
foreach failure $failures { puts $channel $failure }
close $channel
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
  error "ci checks: [llength $failures] failures at $::env(CHECK_STAGE), listed in $report"
}
puts "ci checks: $::env(CHECK_STAGE) clean"

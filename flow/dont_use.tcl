# The floorplan step sizes cells before any step has barred the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the place-and-route tool in use, kept in the database for the later steps.
if {[info exists ::env(PNR_SETTINGS_TCL)]} { source $::env(PNR_SETTINGS_TCL) }

# TEST MUXES
# The kit cells of the test-mode selects are kept as built, so that repair cannot fold the bypassed
# input back into the functional path.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *u_bypass.u_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
puts "test muxes: $kept cells kept"

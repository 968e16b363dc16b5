# The floorplan step sizes cells before any step has barred the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the place-and-route tool in use, kept in the database for the later steps.
if {[info exists ::env(PNR_SETTINGS_TCL)]} { source $::env(PNR_SETTINGS_TCL) }

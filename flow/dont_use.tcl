# The floorplan step sizes cells before any step has barred the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

set top $::env(CELL_TOP)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
read_verilog $::env(CELL_NETLIST)
link_design $top

# The view sessions' timer settings, or laypnr's defaults where VIEW_TIMING_TCL is empty.
if {$::env(VIEW_TIMING_TCL) ne ""} { source $::env(VIEW_TIMING_TCL) }

source scripts/cell_case.tcl

# The table lookup of each arc of the gate from the port, for the log. It leaves out the timing of joint
# inputs, which comes after the lookup.
set gate_output [get_pins -of_objects [get_nets $to] -filter "direction == output"]
set gate [get_full_name [get_cells -of_objects $gate_output]]
foreach pin [get_pins -of_objects [get_nets $from] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne $gate} continue
  foreach delay_side {min max} {
    report_dcalc -from $pin -to $gate_output -$delay_side -digits 3
  }
}

write_timing_model -library_name ${top}_model $::env(CELL_OUT)/model.lib

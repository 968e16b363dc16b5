set top $::env(CELL_TOP)
foreach lib $::env(CELL_LIBS) { read_liberty $lib }

# DESIGN
# With CELL_MODEL the block is the written model alone, as the only cell of a wrapper with its ports.
if {[info exists ::env(CELL_MODEL)]} {
  if {![file readable $::env(CELL_MODEL)]} {
    puts "cell case $::env(CELL_CASE) $::env(CELL_SIDE): FAIL, missing $::env(CELL_MODEL)"
    exit 1
  }
  read_liberty $::env(CELL_MODEL)
  set model [get_lib_cells */$top]
  if {[llength $model] != 1} {
    puts "cell case $::env(CELL_CASE) $::env(CELL_SIDE): FAIL, no single cell $top in $::env(CELL_MODEL)"
    exit 1
  }
  set ports [lmap pin [get_lib_pins -of_objects $model] { list [get_property $pin direction] [get_name $pin] }]
  set wrapper $::env(CELL_OUT)/${top}_wrapper.v
  file mkdir $::env(CELL_OUT)
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ([join [lmap port $ports { lindex $port 1 }] {, }]);"
  foreach port $ports { puts $channel "  [lindex $port 0] [lindex $port 1];" }
  puts $channel "  $top u_model ([join [lmap port $ports { format .%s(%s) [lindex $port 1] [lindex $port 1] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_wrapper
} else {
  read_verilog $::env(CELL_NETLIST)
  link_design $top
}

source [file dirname [info script]]/cell_case.tcl

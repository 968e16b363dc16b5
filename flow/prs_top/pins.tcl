source $::env(FLOW_DIR)/edge_pins.tcl

# PORT STREAMS
# Each stream enters on the west edge beside its lane, pin for pin across from the lane's own.
foreach port {0 1 2 3} row {LANE0_Y LANE1_Y LANE2_Y LANE3_Y} mirror {0 0 1 1} {
  set names [::edge_ports [lmap group $::stream_order { string map [list in_ port${port}_] $group }]]
  if {$mirror} {
    set start [expr {$::env(TOP_HEIGHT) - $::env($row) - $::env(LANE_HEIGHT) + $::env(STREAM_Y0)}]
  } else {
    set start [expr {$::env($row) + $::env(STREAM_Y0)}]
  }
  ::place_edge_pins $names left $start $::env(STREAM_PITCH) {{M4 0}} $mirror
}
# VECTOR LINK
::place_edge_pins [::edge_ports $::vector_order] right [expr {$::env(MIDDLE_Y) + $::env(VECTOR_Y0)}] \
  $::env(VECTOR_PITCH) [list {M4 0} [list M6 [::track_offset M6 [expr {$::env(MIDDLE_Y) + $::env(VECTOR_Y0)}]]]]

# CLOCKS, RESETS, APB AND TEST
set middle0 [expr {$::env(MIDDLE_Y) + 2}]
set middle1 [expr {$::env(MIDDLE_Y) + $::env(MERGE_HEIGHT) - 2}]
set_io_pin_constraint -pin_names [::edge_ports {clk rst_n}] -region left:$middle0-$middle1
# The APB and test pins stay over the reserved M7 bands at the west end of the north edge: their wires run
# down the west strip to the APB slave, and not over the lanes into the channel under lane 1.
set_io_pin_constraint -pin_names [::edge_ports {apb_* pclk presetn scan_* test_mode}] -region top:1-120

source $::env(FLOW_DIR)/edge_pins.tcl

# LINKS
# Links from lanes 0 and 1 enter on the north edge and from lanes 2 and 3 on the south edge, each bit one
# track beside the lane's own pin above or below it.
set start [expr {$::env(LINK_X0) + $::env(TOP_STRIP) - $::env(MERGE_X)}]
foreach lane {0 1 2 3} edge {top top bottom bottom} offset {-0.048 0.048 -0.048 0.048} {
  set names [::edge_ports [lmap group $::link_order { string cat link${lane}_ $group }]]
  ::place_edge_pins $names $edge [expr {$start + $offset}] $::env(LINK_PITCH) {{M5 0}}
}
# VECTOR LINK
# In the order and at the places of the top's vec ports.
::place_edge_pins [::edge_ports $::vector_order] right $::env(VECTOR_Y0) $::env(VECTOR_PITCH) \
  [list {M4 0} [list M6 [::track_offset M6 $::env(VECTOR_Y0)]]]

# CONFIGURATION AND TEST
set_io_pin_constraint -pin_names [::edge_ports {cfg_* rst_n scan_* clk}] -region left:*

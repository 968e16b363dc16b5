source $::env(FLOW_DIR)/edge_pins.tcl

# STREAM AND LINK
# As in the four-level lane: the stream on the west edge, the link on the south edge under the merge,
# which stands 6.912 um further east in the five-level top (LINK_X0).
::place_edge_pins [::edge_ports $::stream_order] left $::env(STREAM_Y0) $::env(STREAM_PITCH) {{M4 0}}
::place_edge_pins [::edge_ports [lmap group $::link_order { string cat link_ $group }]] bottom \
  $::env(LINK_X0) $::env(LINK_PITCH) {{M5 0}}

# TABLE ACCESS AND TEST
# The four-level rule on the wider lane: east of the top's reserved M7 bands and of the first tree column
# (lane x 131 to 150 with its halo), and 1.5 um east of the lane's centre line (x 154.47), where the top's
# M7 supply straps stand dense. The table pins keep their four-level span of 29.8 um, and the scan and
# clock pins follow, west of the link pins.
set_io_pin_constraint -pin_names [::edge_ports {tbl_* rst_n lane_id*}] -region bottom:156.0-185.8
set_io_pin_constraint -pin_names [::edge_ports {scan_*}] -region bottom:185.8-187.8
set_io_pin_constraint -pin_names clk -region bottom:187.8-189.8

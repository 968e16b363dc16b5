source $::env(FLOW_DIR)/edge_pins.tcl

# STREAM AND LINK
# The stream enters on the west edge. The link leaves on the south edge under the merge; that edge faces
# the middle row in lanes 0 and 1 and is mirrored to face it in lanes 2 and 3.
::place_edge_pins [::edge_ports $::stream_order] left $::env(STREAM_Y0) $::env(STREAM_PITCH) {{M4 0}}
::place_edge_pins [::edge_ports [lmap group $::link_order { string cat link_ $group }]] bottom \
  $::env(LINK_X0) $::env(LINK_PITCH) {{M5 0}}

# TABLE ACCESS AND TEST
# Table pins stay east of the top's reserved M7 bands, so that the buses to lanes 0 and 3 can cross lanes
# 1 and 2 on M7, and east of the first tree column (lane x 131 to 150 with its halo): pins under a macro
# leave by the thin strip below it, which overflowed at global route. They also stay 1.5 um east of the
# lane's centre line (x 150.66), where the top's M7 supply straps stand dense, since its drop analysis
# feeds each lane's current in on that line.
set_io_pin_constraint -pin_names [::edge_ports {tbl_* rst_n lane_id*}] -region bottom:152.2-182
set_io_pin_constraint -pin_names [::edge_ports {scan_*}] -region bottom:182-184
set_io_pin_constraint -pin_names clk -region bottom:184-186

# Sign-off sets SDC_MODE to func or shift. Without it the constraints are the flow's: func timing with
# the scan enable left free (see TEST MODE).
set mode func
set flow 1
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
  set flow 0
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 833.3 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cells' derate.
set srams [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# TEST MODE
# The scan enable is held at its mode's value, so mode shift times only the chains. The flow leaves it
# free: held constant, its buffer tree would get no slew repair, and the shift paths no hold repair.
# It has no input delay, so it starts no timed path.
if {$mode eq "shift"} {
  # Shift mode: scan enable held high
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$flow} {
  # Functional mode: scan enable held low
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
# A top repeater and 20 um of wire hang on each output.
set_load 5 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_in [get_ports {in_valid in_data* in_last in_bytes* in_tenant*}]
set_input_delay {*}$outside -max 325 $port_in
set_input_delay {*}$outside -min 0 $port_in
set_output_delay {*}$outside -max 325 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# The lane's link outputs and the merge's credit outputs hold 10 ps past the hold uncertainty, which the
# flow keeps without hold buffers. The merge's link inputs count on the link register's whole
# clock-to-output, which flat hold timing covers.
set link_out [get_ports {link_valid link_vector* link_meta* link_backlog*}]
set_output_delay {*}$outside -max 475 $link_out
set_output_delay {*}$outside -min -10 $link_out
set_input_delay {*}$outside -max 475 [get_ports link_credit]
set_input_delay {*}$outside -min 5 [get_ports link_credit]

# The table bus comes from the top's command retiming registers over about 200 um of wire, and changes no
# earlier than 25 ps after the mean arrival at FF (flat timing, runs/port_hold.rst).
set table_in [get_ports {tbl_enable tbl_valid tbl_write tbl_target* tbl_index* tbl_wdata*}]
set_input_delay {*}$outside -max 400 $table_in
set_input_delay {*}$outside -min 25 $table_in
set reset_in [get_ports {rst_n lane_id*}]
set_input_delay {*}$outside -max 400 $reset_in
set_input_delay {*}$outside -min 0 $reset_in
set table_out [get_ports {tbl_ack tbl_rdata*}]
set_output_delay {*}$outside -max 400 $table_out
set_output_delay {*}$outside -min 0 $table_out

# SCAN
if {$mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 400
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FLOW BUDGET OF THE SCAN ENABLE
# In the flow the free scan enable changes 400 ps after the clock's mean arrival, early and late, so that
# its buffer tree is timed within the rest of the cycle and needs no hold repair.
if {$flow} {
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 400 [get_ports scan_en]
}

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

set link_in [get_ports {link*_valid link*_vector* link*_meta* link*_backlog*}]
set_input_delay {*}$outside -max 475 $link_in
# Each lane's link changes no earlier than these times after the mean arrival at FF. They differ by lane
# because the top clocks each lane a different time ahead of the merge.
foreach {lane hold} {0 35 1 15 2 20 3 50} {
  set_input_delay {*}$outside -min $hold [get_ports "link${lane}_valid link${lane}_vector* link${lane}_meta* link${lane}_backlog*"]
}
set_output_delay {*}$outside -max 475 [get_ports link*_credit]
set_output_delay {*}$outside -min -10 [get_ports link*_credit]

set vector_out [get_ports {vec_valid vec_data* vec_meta*}]
set_output_delay {*}$outside -max 400 $vector_out
set_output_delay {*}$outside -min 0 $vector_out
set_input_delay {*}$outside -max 400 [get_ports vec_credit]
set_input_delay {*}$outside -min 0 [get_ports vec_credit]

# The configuration bus comes from the top's command retiming registers and changes no earlier than 30 ps
# after the mean arrival at FF (flat timing, runs/port_hold.rst).
set config_in [get_ports {cfg_enable cfg_valid cfg_write cfg_target* cfg_index* cfg_wdata*}]
set_input_delay {*}$outside -max 400 $config_in
set_input_delay {*}$outside -min 30 $config_in
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set config_out [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max 400 $config_out
set_output_delay {*}$outside -min 0 $config_out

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

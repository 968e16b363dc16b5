# Sign-off sets SDC_MODE to func or shift. Without it the constraints are the flow's: func timing with
# the scan enable left free (see TEST MODE).
set mode func
set flow 1
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
  set flow 0
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 833.3 [get_ports clk]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Scan enable and test mode are held at their mode's value. Test mode bypasses the reset synchronizers.
# The flow leaves both free: held constant, their nets would get no slew repair, and the shift paths no
# hold repair. Their budgets in the flow are at the end of this file.
if {$mode eq "shift"} {
  # Shift mode: scan enable and test mode held high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {!$flow} {
  # Functional mode: scan enable and test mode held low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# LOADS AND DRIVERS
# The neighbouring blocks' pins and 50 um of wire hang on each output.
set_load 10 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS ON CLK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set stream_in [get_ports {port*_valid port*_data* port*_last port*_bytes* port*_tenant*}]
set_input_delay {*}$core -max 300 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 300 [get_ports port*_ready]
set_output_delay {*}$core -min 0 [get_ports port*_ready]

set vector_out [get_ports {vec_valid vec_data* vec_meta*}]
set_output_delay {*}$core -max 375 $vector_out
set_output_delay {*}$core -min 0 $vector_out
set_input_delay {*}$core -max 375 [get_ports vec_credit]
set_input_delay {*}$core -min 0 [get_ports vec_credit]

# PORT BUDGETS ON PCLK
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN
# Chains 0 to 3 shift on clk and chain 4 on pclk, from a tester at 100 MHz. In mode func the chains carry
# nothing, and their ports keep a budget of a quarter cycle so that they are still timed.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 200
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both resets are asynchronous and enter two-flop synchronizers, so their delays only anchor the paths.
# The bound keeps their wires within one core cycle; hold has no meaning for them. In mode shift, test
# mode hands both resets past the synchronizers to every register, and the tester drives them at the
# shift clock, so the bound there is one shift cycle.
if {$mode eq "shift"} {
  set reset_bound 10000
} else {
  set reset_bound 833.3
}
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# Reset wires bounded, hold not timed
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The table-access command and answer are held stable under a four-phase handshake whose request and
# acknowledge pass two-flop synchronizers, and the core reset status is synchronized into pclk. The bound
# keeps each crossing within one core cycle, well inside the two cycles of the receiving synchronizer;
# hold has no meaning across the crossing.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# FLOW BUDGET OF THE TEST PORTS
# In the flow the free scan enable and test mode change at the core clock's mean arrival. Their trees in
# the top are then timed within the cycle into the core registers, and the scan enable reaches the
# partitions' scan enables well before the 400 ps that their own flows allow; the trees' own delay
# covers hold at the registers. The crossing bound would give the APB registers only what the core
# clock's latency leaves of one core cycle, so the flow leaves those paths to slew repair.
if {$flow} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  # The APB registers take the core-clock budget at their own slow clock, which the crossing bound misjudges
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# LEADS
# The leads asked of the tree are built into it. Left on the pins, they would be timed as ideal.
if {[llength $::lead_pins]} { unset_clock_latency $::lead_pins }

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC finds only once the tree is
# built, so it is read again here. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source $::env(FLOW_DIR)/scan_order.tcl

proc ::count_cells {} { llength [[ord::get_db_block] getInsts] }

# SETUP AT THE SLOW CORNER
set before [::count_cells]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set setup_cells [expr {[::count_cells] - $before}]

# HOLD AT THE FAST CORNER
# The kit's delay cells are barred with the other weak cells, but one of them holds a port input as long
# as several buffers. Hold repair alone may use them.
set before [::count_cells]
if {[info exists ::env(HOLD_DELAY_CELLS)]} { unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)] }
source $::env(FLOW_DIR)/port_delay.tcl
set port_delay_cells [::port_delay_cells]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
set hold_buffers [expr {[::count_cells] - $before}]
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set channel [open $::env(REPORTS_DIR)/4_cts_repair.txt w]
puts $channel "setup_cells_added $setup_cells"
puts $channel "hold_buffers $hold_buffers"
puts $channel "port_delay_cells $port_delay_cells"
close $channel
puts "cts repair: $setup_cells cells from setup repair, $hold_buffers hold buffers"

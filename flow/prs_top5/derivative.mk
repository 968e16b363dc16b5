# The five-level top's differences from the four-level one: its outline and rows, and the five-level
# lanes' views and layouts beside the four-level merge's.
include $(FLOW_DIR)/outline5.mk
# The five-level top takes the four-level top's grid for the drop at line rate (flow/prs_top/config.mk).
# With it the routed top of run TW5 left 481 hold endpoints under the hold ECO's 10 ps margin, nearly all
# lane stream inputs behind their port delay cells, and the ECO's cells added 70 slew violations: lane 2's
# clock pin came 7.6 ps later and the port budgets' reference register 4.0 ps earlier than in run RL5, so
# port paths that the delay cells had brought to 10 ps on the global routes came out as low as 2.6 ps. The
# port delay cells aim at 20 ps here, the ECO's margin and that loss (flow/port_delay.tcl).
export PORT_HOLD_MARGIN = 20
export DESIGN_NICKNAME = prs_top5
BLOCK_VIEWS = $(PROJECT)/build/prs_lane5/$(TOP_VIEWS) $(PROJECT)/build/prs_merge/$(TOP_VIEWS)

include $(abspath $(dir $(DESIGN_CONFIG))/../../prs_top/final/config.mk)
include $(FLOW_DIR)/prs_top5/derivative.mk
export WORK_HOME = $(PROJECT)/build/prs_top5/final
export ADDITIONAL_GDS = $(PROJECT)/build/prs_lane5/final.gds $(PROJECT)/build/prs_merge/final.gds

# CLOCK TREE
# The partitions' clock pins are off the tree builder's net and driven by a trunk sized to their flop
# offsets (flow/clock_trunk.tcl), in place of lags built by the builder.
unexport BLOCK_CLOCK_LAGS
export BLOCK_CLOCK_OFFSETS = $(WORK_HOME)/block_offsets.txt
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_NET = clk
export CLOCK_TRUNK_STEP = 45
export CLOCK_TRUNK_TOLERANCE = 1
export CLOCK_TRUNK_LIMIT = 3
export CLOCK_TRUNK_MARGIN = 40
export CLOCK_TRUNK_FAST_LIMIT = 15
export CLOCK_TRUNK_EXTRA_STAGES = 2
export CLOCK_TRUNK_MIN_PATH = 350
# The chains' thresholds are set again on the routed wires.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_balance.tcl

# The registers that send commands to the lanes and the merge lag 32 ps in place of the four-level 18.
# Flat timing of the five-level top at FF gave the lanes' table inputs 30.5 ps and the merge's
# configuration inputs 34.4 ps of equivalent input delay, under their budgets of 25 and 30 ps plus the
# 15.6 ps that the rule keeps (make hold-budgets, run DV1); the merge is a frozen hard block, so its
# budget is the new top's to meet.
export REGISTER_CLOCK_LEADS = \
  g_lane_bus*.u_answer.first_q* 20 g_lane_bus*.u_answer.second_q* 20 g_lane_bus*.u_answer.valid_q* 20 \
  u_merge_answer.first_q* 20 u_merge_answer.second_q* 20 u_merge_answer.valid_q* 20 \
  g_lane_bus*.u_command.first_q* -32 g_lane_bus*.u_command.second_q* -32 g_lane_bus*.u_command.valid_q* -32 \
  u_merge_command.first_q* -32 u_merge_command.second_q* -32 u_merge_command.valid_q* -32

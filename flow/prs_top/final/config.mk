PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
TOP_VIEWS = views
include $(PROJECT)/flow/prs_top/config.mk
export WORK_HOME = $(PROJECT)/build/prs_top/final

# The partitions' layouts go into the top's GDS.
export ADDITIONAL_GDS = $(PROJECT)/build/prs_lane/final.gds $(PROJECT)/build/prs_merge/final.gds
export GDS_ALLOW_EMPTY = fake.*

# CLOCK TREE
# The tree builder balances each block's clock pin against the latest arrival in the block's view, while
# the clock report balances the mean arrival at the blocks' flops. A lag on the blocks' clock pins makes
# up the difference, computed from the views and the blocks' own clock figures before the tree stage
# (block_lags.py, wired in the Makefile). The retiming registers that face the blocks lead or lag
# against the top's own: those that take the partitions' answers lead, and those that send commands lag
# by about as much, which keeps the top's mean.
export BLOCK_CLOCK_LAGS = $(WORK_HOME)/block_lags.txt
export REGISTER_CLOCK_LEADS = \
  g_lane_bus*.u_answer.first_q* 20 g_lane_bus*.u_answer.second_q* 20 g_lane_bus*.u_answer.valid_q* 20 \
  u_merge_answer.first_q* 20 u_merge_answer.second_q* 20 u_merge_answer.valid_q* 20 \
  g_lane_bus*.u_command.first_q* -18 g_lane_bus*.u_command.second_q* -18 g_lane_bus*.u_command.valid_q* -18 \
  u_merge_command.first_q* -18 u_merge_command.second_q* -18 u_merge_command.valid_q* -18

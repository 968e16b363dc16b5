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
# up the difference. The chip's stream budget counts from the mean arrival at the top's own registers,
# and the lanes' stream registers must not be clocked much after it, so the blocks lag less than that
# balance asks. The retiming registers that face the blocks move with them: those that take the
# partitions' answers lead, and those that send commands lag by about as much, which keeps the top's mean.
# Each lane is named by its instance because the builder leaves the lanes up to 30 ps apart. Its answer
# to a lag is not monotonic, so the values were found at the tree stage (Top clock balance record), and
# the clock report must be run again after any change to the top or to a partition's view.
export BLOCK_CLOCK_LEADS = u_lane0 -27 u_lane1 -30 u_lane2 -26 u_lane3 -22 prs_merge -25
export REGISTER_CLOCK_LEADS = \
  g_lane_bus*.u_answer.first_q* 20 g_lane_bus*.u_answer.second_q* 20 g_lane_bus*.u_answer.valid_q* 20 \
  u_merge_answer.first_q* 20 u_merge_answer.second_q* 20 u_merge_answer.valid_q* 20 \
  g_lane_bus*.u_command.first_q* -18 g_lane_bus*.u_command.second_q* -18 g_lane_bus*.u_command.valid_q* -18 \
  u_merge_command.first_q* -18 u_merge_command.second_q* -18 u_merge_command.valid_q* -18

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
# up the difference. The values were found by trial (runs/partition_views.rst): the builder's answer to a
# lag is not monotonic, so the clock report must be run again after any change to the top.
export BLOCK_CLOCK_LEADS = prs_lane -45 prs_merge -55

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
TOP_VIEWS = views
include $(PROJECT)/flow/prs_top/config.mk
export WORK_HOME = $(PROJECT)/build/prs_top/final

# The partitions' layouts go into the top's GDS.
export ADDITIONAL_GDS = $(PROJECT)/build/prs_lane/final.gds $(PROJECT)/build/prs_merge/final.gds
export GDS_ALLOW_EMPTY = fake.*

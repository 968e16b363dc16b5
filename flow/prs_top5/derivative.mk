# The five-level top's differences from the four-level one: its outline and rows, and the five-level
# lanes' views and layouts beside the four-level merge's.
include $(FLOW_DIR)/outline5.mk
export DESIGN_NICKNAME = prs_top5
BLOCK_VIEWS = $(PROJECT)/build/prs_lane5/$(TOP_VIEWS) $(PROJECT)/build/prs_merge/$(TOP_VIEWS)

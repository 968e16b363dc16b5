# The five-level top's differences from the four-level one: its outline and rows, and the five-level
# lanes' views and layouts beside the four-level merge's.
include $(FLOW_DIR)/outline5.mk
# The five-level top keeps the grid without the four-level top's line-rate additions. With them its floorplan
# dropped 1.18% and 1.39% at line rate, but its routed hold left 481 endpoints under the hold ECO's 10 ps
# margin (6 without), and the ECO stage added 70 slew violations (run TW5, runs/drop_line_rate.rst). Its
# drop at line rate stays open (signoff/pending).
export TOP_M7_EAST_SETS = 0
export TOP_M7_GAP_SETS = 0
export TOP_M9_WIDTH = 1.6
export TOP_M9_EXTRA = 0
export DESIGN_NICKNAME = prs_top5
BLOCK_VIEWS = $(PROJECT)/build/prs_lane5/$(TOP_VIEWS) $(PROJECT)/build/prs_merge/$(TOP_VIEWS)

# The five-level lane: the four-level lane's configuration with the derivative's outline, macro columns
# and pins. The module is prs_lane, synthesized with PRS_TREE_LEVELS=5 (Makefile, DEFINES_prs_lane5).
include $(abspath $(dir $(DESIGN_CONFIG))/../prs_lane/config.mk)
include $(FLOW_DIR)/outline5.mk

export DESIGN_NICKNAME = prs_lane5
export WORK_HOME = $(PROJECT)/build/prs_lane5

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prs_lane5/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/prs_lane5/pins.tcl

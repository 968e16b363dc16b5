PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT)/flow
include $(FLOW_DIR)/outline.mk

export DESIGN_NAME = prs_top
export DESIGN_NICKNAME = prs_top
export PLATFORM = asap7
export WORK_HOME = $(PROJECT)/build/prs_top
export SDC_FILE = $(PROJECT)/constraints/prs_top.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES
# The lanes and the merge come as LEF abstracts with one timing view a corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
TOP_VIEWS ?= views_place
BLOCK_VIEWS = $(PROJECT)/build/prs_lane/$(TOP_VIEWS) $(PROJECT)/build/prs_merge/$(TOP_VIEWS)
export ADDITIONAL_LEFS = $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*.lef))
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*_WC.lib))
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*_BC.lib))
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*_TC.lib))
export ADDITIONAL_LIBS = $(foreach view,$(BLOCK_VIEWS),$(wildcard $(view)/*_WC.lib))

# FLOORPLAN
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(TOP_WIDTH) - 1.08" | bc) $(shell echo "$(TOP_HEIGHT) - 1.08" | bc)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prs_top/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/prs_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/prs_top/pdn.tcl
# The grid for the drop at line rate (flow/prs_top/pdn.tcl): three narrow-spaced M7 pairs east of the
# lanes' centre line, two M7 pairs at the band pitch in the table buses' gap, and M9 2.0 um wide in two
# sets. Sign-off's drop fell from 1.60% (VDD) and 1.79% (VSS) to 1.30% and 1.44% (run TW4,
# runs/drop_line_rate.rst).
export TOP_M7_EAST_SETS = 3
export TOP_M7_GAP_SETS = 2
export TOP_M9_WIDTH = 2.0
export TOP_M9_EXTRA = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PLACEMENT
# Chains 0 to 3 come out of the merge and end in the top's own clk flops; chain 4 is the pclk domain.
export SCAN_CHAINS = clk {0 1 2 3} pclk {4}
export SCAN_NOT_LAST = *meta_q*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Timing-driven placement buffers the nets between partitions before their cells have rows to go to,
# and its buffers then wander round the blocks; the buffers are placed after global placement instead.
export GPL_TIMING_DRIVEN = 0
# The top's cells live in strips and channels about 10 um wide, mostly port and repeater buffers that
# must stay beside their pins: a high density keeps the placer from pushing them out of the strips.
export PLACE_DENSITY = 0.85
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
# Each lane's id is tied at its two pins, which stand side by side; ties of the same value share.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tie_share.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export HOLD_SLACK_MARGIN = 5
# Repairs aim 20% inside Liberty's slew and capacitance limits: routed wires come out longer than the
# placement estimates, and the scan enable's buffer tree missed the slew limit by 10 to 20% without it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The partitions' views carry their tree's insertion delay, which the top's tree balances against.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_DELAY_CELLS = */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
# A port buffer made a delay cell aims at more hold slack than repair does: from the global routes to
# sign-off's extraction, port paths lost up to 9.6 ps at FF (run PB2). A BUFx2 and an HB2xp67 take the
# same sites.
export PORT_HOLD_MARGIN = 10

# ROUTING
export FASTROUTE_TCL = $(FLOW_DIR)/prs_top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/prs_top/final_rc.tcl

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT)/flow
include $(FLOW_DIR)/outline.mk

export DESIGN_NAME = prs_merge
export DESIGN_NICKNAME = prs_merge
export PLATFORM = asap7
export WORK_HOME = $(PROJECT)/build/prs_merge
export SDC_FILE = $(PROJECT)/constraints/prs_merge.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
export DIE_AREA = 0 0 $(MERGE_WIDTH) $(MERGE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(MERGE_WIDTH) - 1.08" | bc) $(shell echo "$(MERGE_HEIGHT) - 1.08" | bc)
export IO_CONSTRAINTS = $(FLOW_DIR)/prs_merge/pins.tcl
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl
export PDN_M5_PITCH = 10.8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PLACEMENT
export SCAN_CHAINS = clk {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 5
# Repairs aim 20% inside Liberty's slew and capacitance limits: routed wires come out longer than the
# placement estimates, and the scan enable's buffer tree missed the slew limit by 10 to 20% without it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Sites kept free each side of every crossbar cell in global placement; 0 leaves the placement as frozen.
export MERGE_CROSSBAR_PADDING ?= 0
ifneq ($(filter-out 0,$(MERGE_CROSSBAR_PADDING)),)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/prs_merge/crossbar_padding.tcl
endif

# CLOCK TREE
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
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

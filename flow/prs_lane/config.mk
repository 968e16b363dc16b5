PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT)/flow
include $(FLOW_DIR)/outline.mk

export DESIGN_NAME = prs_lane
export DESIGN_NICKNAME = prs_lane
export PLATFORM = asap7
export WORK_HOME = $(PROJECT)/build/prs_lane
export SDC_FILE = $(PROJECT)/constraints/prs_lane.sdc
export FLOW_SDC = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
MACROS = fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(LANE_WIDTH) - 1.08" | bc) $(shell echo "$(LANE_HEIGHT) - 1.08" | bc)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prs_lane/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/prs_lane/pins.tcl
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Signal pins on the west edge keep to M4 alone: lanes 2 and 3 are mirrored about x, and no offset
# puts mirrored M4 and M6 pins on the top's tracks at once.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACE_HALO = 2 2
# Rows stop 4 um short of a macro's sides. Every macro has all of its pins on one side, and with cells
# up to 2 um from it global routing overflowed where those pins meet the channel's own wires.
export MACRO_ROWS_HALO_X = 4

# PLACEMENT
export SCAN_CHAINS = clk {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
# Ties are shared by nearby SRAM pins before the final global placement, which then places them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tie_share.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 5
# Repairs aim 20% inside Liberty's slew and capacitance limits: routed wires come out longer than the
# placement estimates, and the scan enable's buffer tree missed the slew limit by 10 to 20% without it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SRAM_CLOCK_LEAD = 50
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
# Setup repair at global route changes only the cells of failing paths. Sized all together at a margin
# of 0, cells on paths that met were slowed until the offset-update stage had +22.3 ps at sign-off, in
# place of +62.5 ps without that sizing (record "Lane setup margin").
export ROUTE_SETUP_FAILING_ONLY = 1

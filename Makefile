SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

include tools/tools.mk
include flow/outline.mk

# LEVELS AND THE FIVE-LEVEL DERIVATIVE
# The default build is the four-level design. VARIANT=5 builds the five-level derivative instead: the lane and
# the top at TREE_LEVELS = 5 as prs_lane5 and prs_top5, with the four-level merge, whose synthesized netlist
# is the same at both depths. A derivative level keeps its module's name, sources and constraints and adds
# the define that sets the depth. Its flow configuration includes the four-level one of its module.
VARIANT ?=
ifeq ($(filter $(VARIANT),5),)
ifneq ($(VARIANT),)
$(error VARIANT is empty for the four-level design or 5 for the derivative, not $(VARIANT))
endif
endif
LANE := prs_lane$(VARIANT)
MERGE := prs_merge
TOP := prs_top$(VARIANT)
LEVELS := $(LANE) $(MERGE) $(TOP)
ifneq ($(VARIANT),)
include flow/outline$(VARIANT).mk
endif

MODULE_prs_lane5 = prs_lane
MODULE_prs_top5 = prs_top
DEFINES_prs_lane5 = PRS_TREE_LEVELS=5
DEFINES_prs_top5 = PRS_TREE_LEVELS=5
OUTLINE_prs_lane5 = flow/outline5.mk
OUTLINE_prs_top5 = flow/outline5.mk

include eco/sources.mk
include $(filter-out eco/sources.mk,$(sort $(wildcard eco/*.mk)))

# ============================================================================
# IMPLEMENTATION FLOW
# ============================================================================

# SOURCES
COMMON_RTL = rtl/prs_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_prs_lane = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_prs_merge = $(COMMON_RTL) $(sort $(wildcard rtl/merge/*.sv))
RTL_prs_top = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv rtl/merge/*.sv rtl/top/*.sv))
BLACKBOXES_prs_top = prs_lane prs_merge
RTL_prs_lane5 = $(RTL_prs_lane)
RTL_prs_top5 = $(RTL_prs_top)
BLACKBOXES_prs_top5 = $(BLACKBOXES_prs_top)
# The top is placed against the partitions' placement views, so that it needs no routed partition. It is
# made final against their routed views in a variant of its own (prs_top/final, in build/prs_top/final),
# whose final DEF and GDS are then copied to build/prs_top.
VIEWS_$(TOP) = build/$(LANE)/views_place/list.txt build/$(MERGE)/views_place/list.txt
IMAGE_LEFS_$(TOP) = build/$(LANE)/views_place/prs_lane.lef build/$(MERGE)/views_place/prs_merge.lef
VIEWS_$(TOP)/final = build/$(LANE)/views/list.txt build/$(MERGE)/views/list.txt
IMAGE_LEFS_$(TOP)/final = build/$(LANE)/views/prs_lane.lef build/$(MERGE)/views/prs_merge.lef
GDS_$(TOP)/final = build/$(LANE)/final.gds build/$(MERGE)/final.gds

# $(call level,STEM): the level of a stem such as prs_top/final
level = $(firstword $(subst /, ,$(1)))
# $(call module,STEM): the level's module, and $(call level_sdc,STEM) its constraints
module = $(or $(MODULE_$(call level,$(1))),$(call level,$(1)))
level_sdc = constraints/$(call module,$(1)).sdc
# $(call base_configs,STEM): the four-level configurations that a derivative level's own includes
base_configs = $(if $(MODULE_$(call level,$(1))),$(sort $(wildcard flow/$(call module,$(1))/*.mk \
  $(patsubst $(call level,$(1))%,flow/$(call module,$(1))%/*.mk,$(1)))) $(OUTLINE_$(call level,$(1))))

# Each stage runs again when the content of its inputs changes, not their dates. A stamp holds the sums
# of the inputs, and the flow options set away from their defaults, and is rewritten only when they differ.
define refresh_stamp
@mkdir -p $(dir $@)
@{ echo '$(TOOL_VERSIONS)'; $(if $(2),echo '$(2)';) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# STAGE INPUTS
# A stage's stamp names what its own step reads: the level's configuration and the common includes, the
# flow's scripts and the level's hooks that the step sources, and the database and SDC that it loads.
# The database keeps settings that the DEF does not show, such as the routing layer adjustments that
# the floorplan step reads from FASTROUTE_TCL for the global route. Databases of the same run repeat
# byte for byte, so a stage whose result did not change leaves the later stages alone.
STAGE_CONFIG = $(sort $(wildcard flow/$(call level,$*)/*.mk flow/$*/*.mk)) $(call base_configs,$*) flow/outline.mk tools/tools.mk
STAGE_REPORT = flow/report_stage.tcl flow/stage_summary.tcl

# Each level's hooks, by the stage whose step sources them (the flow variables in its config.mk). The
# merge's crossbar padding is sourced only when it is set.
HOOK_STAGES = floorplan place_gp final
HOOKS_floorplan_prs_lane = flow/prs_lane/macros.tcl flow/prs_lane/pins.tcl flow/partition_pdn.tcl
HOOKS_floorplan_prs_merge = flow/prs_merge/pins.tcl flow/partition_pdn.tcl
HOOKS_floorplan_prs_top = flow/prs_top/macros.tcl flow/prs_top/pins.tcl flow/prs_top/pdn.tcl flow/prs_top/fastroute.tcl
HOOKS_place_gp_prs_merge = $(if $(PLACE_OPTIONS_prs_merge),flow/prs_merge/crossbar_padding.tcl)
HOOKS_final_prs_top = flow/prs_top/final_rc.tcl
HOOKS_floorplan_prs_lane5 = flow/prs_lane5/macros.tcl flow/prs_lane/macros.tcl flow/prs_lane5/pins.tcl flow/partition_pdn.tcl
HOOKS_floorplan_prs_top5 = $(HOOKS_floorplan_prs_top)
HOOKS_final_prs_top5 = $(HOOKS_final_prs_top)
hooks = $(HOOKS_$(1)_$(call level,$*))

# A script in a level's folder that no hook list names would be in no stamp, so every stage stamp of the
# level fails until it is listed.
unlisted_hooks = $(strip $(foreach file,$(wildcard flow/$(1)/*.tcl),\
  $(if $(findstring $(file),$(foreach stage,$(HOOK_STAGES),$(value HOOKS_$(stage)_$(1)))),,$(file))))

# $(call stage_stamp,FILES,OPTIONS): the stamp of a layout stage, which also writes a DEF. At the top every
# stage reads the partitions' timing views, so each stage names them and their files.
define stage_stamp
$(if $(call unlisted_hooks,$(call level,$*)),@echo "stamps: $(call unlisted_hooks,$(call level,$*)) in no hook list of the Makefile"; exit 1)
$(call refresh_stamp,$(1) $(STAGE_CONFIG) flow/write_def.tcl $(VIEWS_$*) $$(cat /dev/null $(VIEWS_$*)),$(2))
endef

# The flow's own make runs one step at a time: its do- goals do not depend on one another, so under -j
# a later step would read the previous run's result of an earlier one.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk $(FLOW_TOOL_ARGS)
RESULTS = build/$*/results/asap7/$(call level,$*)/base
REPORTS = build/$*/reports/asap7/$(call level,$*)/base
LOGS = build/$*/logs/asap7/$(call level,$*)/base
MACRO_LEFS = $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# $(call stage_outputs,STAGE_ODB,NAME): DEF for exchange and a picture
define stage_outputs
STAGE_ODB=$(RESULTS)/$(1) STAGE_DEF=build/$*/$(2).def $(call pnr_script,flow/write_def.tcl,build/$*/$(2)_def.log)
QT_QPA_PLATFORM=offscreen STAGE_DEF=build/$*/$(2).def STAGE_IMAGE=build/$*/$(2).png IMAGE_RESOLUTION=0.15 \
  IMAGE_LEFS="$(MACRO_LEFS) $(IMAGE_LEFS_$*)" openroad -exit -no_init flow/save_image.tcl > build/$*/$(2)_image.log 2>&1
endef

# SYNTHESIS
build/%/stamps/synth.sha: FORCE
	$(call refresh_stamp,$(RTL_$*) $(call level_sdc,$*) tools/synth.tcl tools/tools.mk,$(if $(DEFINES_$*),SYNTH_DEFINES=$(DEFINES_$*)))

build/%/synth.v: build/%/stamps/synth.sha
	@mkdir -p build/$*
	SYNTH_DEFINES='$(DEFINES_$*)' $(call synthesize,$(call module,$*),build/$*,$(call level_sdc,$*),$(BLACKBOXES_$*),$(RTL_$*))
	@grep -E '^(cells|registers|area|worst slack)' build/$*/synth.log

# FLOORPLAN
build/%/stamps/floorplan.sha: build/%/synth.v FORCE
	$(call stage_stamp,build/$*/synth.v $(call level_sdc,$*) flow/dont_use.tcl tools/pnr_settings.tcl \
	  flow/scan_swap.tcl flow/edge_pins.tcl flow/ci_checks.tcl $(call hooks,floorplan) $(VIEWS_$*) $$(cat /dev/null $(VIEWS_$*)))

build/$(TOP)/stamps/floorplan.sha: $(VIEWS_$(TOP))
build/$(TOP)/final/stamps/floorplan.sha: $(VIEWS_$(TOP)/final)

build/$(TOP)/final/synth.v: build/$(TOP)/synth.v
	@mkdir -p $(dir $@)
	cp $< $@

build/%/floorplan.def: build/%/stamps/floorplan.sha
	@mkdir -p $(RESULTS)
	cp build/$*/synth.v $(RESULTS)/1_2_yosys.v
	cp $(call level_sdc,$*) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > build/$*/floorplan.log 2>&1 || { tail -20 build/$*/floorplan.log; exit 1; }
	CHECK_STAGE=floorplan CHECK_ODB=2_floorplan.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	  > build/$*/floorplan_check.log 2>&1 || { grep -E 'FAIL|Error' build/$*/floorplan_check.log; exit 1; }
	$(call stage_outputs,2_floorplan.odb,floorplan)

# GLOBAL PLACEMENT
# The merge's crossbar padding (flow/prs_merge/config.mk) is off unless set on the command line.
PLACE_OPTIONS_prs_merge = $(if $(filter-out 0,$(MERGE_CROSSBAR_PADDING)),MERGE_CROSSBAR_PADDING=$(MERGE_CROSSBAR_PADDING))

build/%/stamps/place_gp.sha: build/%/floorplan.def FORCE
	$(call stage_stamp,build/$*/floorplan.def $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl \
	  flow/port_buffers.tcl flow/tie_share.tcl flow/ci_checks.tcl $(call hooks,place_gp),$(PLACE_OPTIONS_$*))

build/%/place_gp.def: build/%/stamps/place_gp.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > build/$*/place_gp.log 2>&1 \
	  || { tail -20 build/$*/place_gp.log; exit 1; }
	CHECK_STAGE=place CHECK_ODB=3_3_place_gp.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	  > build/$*/place_gp_check.log 2>&1 || { grep -E 'FAIL|Error' build/$*/place_gp_check.log; exit 1; }
	$(call stage_outputs,3_3_place_gp.odb,place_gp)

# DETAILED PLACEMENT
build/%/stamps/place.sha: build/%/place_gp.def FORCE
	$(call stage_stamp,build/$*/place_gp.def $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/place_repair.tcl \
	  $(STAGE_REPORT))

build/%/place.def: build/%/stamps/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc > build/$*/place.log 2>&1 \
	  || { tail -20 build/$*/place.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl > build/$*/place_repair.log 2>&1 \
	  || { tail -20 build/$*/place_repair.log; exit 1; }
	cp $(RESULTS)/3_6_place_repair.odb $(RESULTS)/3_place.odb
	STAGE=3_place $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl > build/$*/place_report.log 2>&1 \
	  || { tail -20 build/$*/place_report.log; exit 1; }
	$(call stage_outputs,3_place.odb,place)
	@cat $(REPORTS)/3_place_summary.txt

# CLOCK TREE
# The tree, then setup repair at the slow corner and hold repair at the fast one, with the SDC read again.
build/%/stamps/cts.sha: build/%/place.def FORCE
	$(call stage_stamp,build/$*/place.def $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(call level_sdc,$*) \
	  flow/cts_setup.tcl flow/cts_repair.tcl flow/port_delay.tcl flow/scan_order.tcl $(STAGE_REPORT) tools/pnr_procs.tcl $(CTS_INPUTS_$*))

build/%/cts.def: build/%/stamps/cts.sha
	$(ORFS) do-4_1_cts do-4_cts > build/$*/cts.log 2>&1 || { tail -20 build/$*/cts.log; exit 1; }
	STAGE=4_cts $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl > build/$*/cts_report.log 2>&1 \
	  || { tail -20 build/$*/cts_report.log; exit 1; }
	$(call stage_outputs,4_cts.odb,cts)
	@cat $(REPORTS)/4_cts_repair.txt $(REPORTS)/4_cts_summary.txt

# GLOBAL ROUTE
# Repair on global-route wires and antenna repair. The summary comes from the step's own session, which
# holds the routes.
build/%/stamps/grt.sha: build/%/cts.def FORCE
	$(call stage_stamp,build/$*/cts.def $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/grt_report.tcl tools/route_hold.tcl flow/port_delay.tcl \
	  flow/stage_summary.tcl \
	  tools/pnr_procs.tcl)

build/%/grt.def: build/%/stamps/grt.sha
	$(ORFS) do-5_1_grt > build/$*/grt.log 2>&1 || { tail -20 build/$*/grt.log; exit 1; }
	$(call stage_outputs,5_1_grt.odb,grt)
	@cat $(REPORTS)/5_1_grt_summary.txt

# DETAILED ROUTE
# Detailed routing with antenna repair, then filler cells.
build/%/stamps/route.sha: build/%/grt.def FORCE
	$(call stage_stamp,build/$*/grt.def $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_INPUTS_$*),$(ROUTE_SETTINGS_$*))

build/%/route.def: build/%/stamps/route.sha
	$(ROUTE_SETTINGS_$*) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > build/$*/route.log 2>&1 \
	  || { tail -20 build/$*/route.log; exit 1; }
	$(call stage_outputs,5_route.odb,route)
	@grep -E 'Total number of violations|Number of violations' $(LOGS)/5_2_route.log | tail -1

# HOLD ECO
# At the listed stems the routed layout is extracted, and each hold endpoint under the margin at the
# fast corner gets a delay cell ahead of its pin, routed incrementally (flow/hold_eco.tcl). The margin
# covers the sign-off timer, which read the top's worst hold 4.0 ps below the flow's own extraction in
# run G1 (-5.1 against -1.1 ps), and leaves 6 ps.
HOLD_ECO_STEMS = $(TOP)/final
HOLD_ECO_SETTINGS = HOLD_ECO_MARGIN=10 HOLD_ECO_CELL=BUFx2_ASAP7_75t_R HOLD_ECO_REACH=30
hold_eco = $(filter $(1),$(HOLD_ECO_STEMS))

build/%/stamps/hold.sha: build/%/route.def FORCE
	$(call stage_stamp,build/$*/route.def $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/hold_eco.tcl \
	  flow/filler_gaps.tcl,$(HOLD_ECO_SETTINGS))

build/%/hold.def: build/%/stamps/hold.sha
	$(HOLD_ECO_SETTINGS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl > build/$*/hold.log 2>&1 \
	  || { tail -20 build/$*/hold.log; exit 1; }
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(call stage_outputs,6_1_fill.odb,hold)
	@grep -E '^HOLD ECO|^worst|Total number of violations' build/$*/hold.log

# FINAL
# The final database and DEF, the GDS streamed with the platform's layer map and the cells kept as
# instances, and the summary on extracted wires, read into each corner. After a hold ECO, the final
# report starts from the ECO's database in place of the copy of the routed one.
$(foreach stem,$(HOLD_ECO_STEMS),$(eval build/$(stem)/stamps/final.sha: build/$(stem)/hold.def))
build/%/stamps/final.sha: build/%/route.def FORCE
	$(call stage_stamp,build/$*/route.def $(STAGE_REPORT) tools/pnr_procs.tcl $(call hooks,final) $(GDS_$*) \
	  $(if $(call hold_eco,$*),build/$*/hold.def $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc))

build/%/final.def: build/%/stamps/final.sha
	$(ORFS) $(if $(call hold_eco,$*),do-6_final.sdc do-6_report,do-finish) do-gds > build/$*/final.log 2>&1 \
	  || { tail -20 build/$*/final.log; exit 1; }
	cp $(RESULTS)/6_final.gds build/$*/final.gds
	STAGE=6_final STAGE_EXTRACT=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl > build/$*/final_report.log 2>&1 \
	  || { tail -20 build/$*/final_report.log; exit 1; }
	$(call stage_outputs,6_final.odb,final)
	@cat $(REPORTS)/6_final_summary.txt

build/%/final.gds: build/%/final.def ;

# PARTITION VIEWS
# LEF abstract and one timing view a corner, for the top. The placement views let the top be placed
# without routed partitions; the final top is made against the views of the routed ones, which are timed
# on the parasitics of the partition's own sign-off run (signoff-prs_lane, signoff-prs_merge).
VIEW_RUN = build/signoff/$*
VIEW_CORNERS = WC:SS TC:TT BC:FF

# The clock transition (ps) that each level's routed views are timed at, by corner and clock: at a
# partition the top's leaf slew at its clock pin, the mean of the four lanes for the lane, and at the top
# the chip's clock (Elblag-PRS integration notes, Clocks). The partitions' figures are the rising late
# slews at the pins in the top's sign-off timing of run CV0.
VIEW_CLOCK_SLEW_prs_lane = WC {clk 17.3} TC {clk 12.6} BC {clk 10.4}
VIEW_CLOCK_SLEW_prs_merge = WC {clk 14.3} TC {clk 10.1} BC {clk 8.2}
VIEW_CLOCK_SLEW_prs_top = WC {clk 51.4 pclk 14.9} TC {clk 33.5 pclk 10.0} BC {clk 23.5 pclk 7.4}
# The derivative's lane is timed at the four-level top's leaf slews until its own top gives them.
VIEW_CLOCK_SLEW_prs_lane5 = $(VIEW_CLOCK_SLEW_prs_lane)
VIEW_CLOCK_SLEW_prs_top5 = $(VIEW_CLOCK_SLEW_prs_top)

build/%/stamps/views_place.sha: build/%/place.def FORCE
	$(call refresh_stamp,build/$*/place.def $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(call level_sdc,$*) $(STAGE_CONFIG) \
	  flow/write_views.tcl $(VIEW_TIMING))

build/%/stamps/views.sha: build/%/final.def FORCE
	@for file in $(VIEW_RUN)/layout/final.def $(foreach pair,$(VIEW_CORNERS),$(VIEW_RUN)/parasitics/$(lastword $(subst :, ,$(pair))).spef); do \
	  [ -f $$file ] || { echo "views $*: missing $$file, run signoff-$* first"; exit 1; }; done
	@cmp -s $(VIEW_RUN)/layout/final.def build/$*/final.def \
	  || { echo "views $*: the sign-off run in $(VIEW_RUN) is of another layout than build/$*/final.def"; exit 1; }
	$(call refresh_stamp,build/$*/final.def $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(call level_sdc,$*) $(STAGE_CONFIG) \
	  flow/write_views.tcl $(VIEW_TIMING) $(VIEW_RUN)/parasitics/*.spef,VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$*))

# $(call write_views,SOURCE,FOLDER,PARASITICS)
define write_views
@mkdir -p build/$*/$(2)
for pair in $(VIEW_CORNERS); do \
  corner=$${pair%:*}; \
  VIEW_SOURCE=$(1) VIEW_DIR=$(CURDIR)/build/$*/$(2) \
    $(if $(3),VIEW_SPEF=$(abspath $(3))/$${pair#*:}.spef VIEW_CLOCK_SLEW='$(VIEW_CLOCK_SLEW_$*)') \
    $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl > build/$*/$(2)_$$corner.log 2>&1 \
    || { tail -20 build/$*/$(2)_$$corner.log; exit 1; }; \
  $(if $(3),! grep -E 'not found|\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*spef' build/$*/$(2)_$$corner.log \
    || { echo "views $*: the parasitics do not fit the layout ($(2)_$$corner.log)"; exit 1; };) \
done
ls build/$*/$(2)/*.lef build/$*/$(2)/*.lib > $@
endef

build/%/views_place/list.txt: build/%/stamps/views_place.sha
	$(call write_views,3_place,views_place)

build/%/views/list.txt: build/%/stamps/views.sha
	$(call write_views,6_final,views,$(VIEW_RUN)/parasitics)

# LEVEL TARGETS
STAGES := synth floorplan place cts grt route
.PHONY: $(foreach stem,$(LEVELS),$(foreach stage,$(STAGES) views final signoff,$(stage)-$(stem)))
$(foreach stem,$(LEVELS),$(eval synth-$(stem): build/$(stem)/synth.v))
$(foreach stage,floorplan place cts grt route,$(foreach stem,$(LEVELS),$(eval $(stage)-$(stem): build/$(stem)/$(stage).def)))
$(foreach stem,$(LEVELS),$(eval views-$(stem): build/$(stem)/views/list.txt))
$(foreach stem,$(LEVELS),$(eval final-$(stem): build/$(stem)/final.def))

build/$(TOP)/final.def: build/$(TOP)/final/final.def
	cp build/$(TOP)/final/final.def build/$(TOP)/final/final.gds build/$(TOP)/final/final.png build/$(TOP)/

.PHONY: flow final check-floorplan
flow: $(foreach stem,$(LEVELS),place-$(stem))
final: $(foreach stem,$(LEVELS),final-$(stem))
check-floorplan: $(foreach stem,$(LEVELS),check-floorplan-$(stem))

# SIGN-OFF
# The whole sign-off of a level on its final layout. A run takes many GB: the two partitions run side by
# side, the top alone.
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv, to be committed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff-$(LANE) signoff-$(MERGE): signoff-%: final-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$*
signoff-$(TOP): final-$(TOP)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)

# RECORD PICTURES
# A picture of each level's final layout for the run records, with its cells and signal wires. A pixel
# must be no larger than the 0.27 um row, or the viewer draws no standard cell.
.PHONY: pictures
pictures: $(foreach stem,$(LEVELS),runs/$(stem)_final.png)

runs/%_final.png: build/%/final.def
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< STAGE_IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(MACRO_LEFS) $(or $(IMAGE_LEFS_$*/final),$(IMAGE_LEFS_$*))" \
	  openroad -exit -no_init flow/save_image.tcl > build/$*/picture.log 2>&1

# TREE PATHS
# The lane's placed timing at SS into and out of each tree bank (scripts/tree_paths.tcl).
.PHONY: tree-paths
tree-paths: build/$(LANE)/place.def
	@mkdir -p $(CHECKS)
	STAGE=3_place $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(LANE)/config.mk \
	  $(FLOW_TOOL_ARGS) RUN_LOG_NAME_STEM=tree_paths run RUN_SCRIPT=$(CURDIR)/scripts/tree_paths.tcl > $(CHECKS)/tree_paths.log 2>&1 \
	  || { tail -5 $(CHECKS)/tree_paths.log; exit 1; }
	@grep '^tree paths' $(CHECKS)/tree_paths.log | sort -u -k3,3 | sort -k3,3n | tee $(CHECKS)/tree_paths.txt

# FLOORPLAN AND SCAN CHECK
define check_floorplan_rule
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): build/$(1)/place.def
	set -o pipefail; CHECK_LEVEL=$(call module,$(1)) CHECK_DEF=build/$(1)/place.def CHECK_LEFS="$(MACRO_LEFS) $(IMAGE_LEFS_$(1))" \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep '^check_floorplan'
endef
$(foreach stem,$(LEVELS),$(eval $(call check_floorplan_rule,$(stem))))

# ============================================================================
# CONTINUOUS INTEGRATION
# ============================================================================

# The lane through global placement, held to its constraints, macros and supplies.
.PHONY: ci-flow
ci-flow: build/prs_lane/place_gp.def

# That netlist, with its scan flops stitched, against the RTL.
build/%/place_gp.v: build/%/place_gp.def
	STAGE_ODB=$(RESULTS)/3_3_place_gp.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl,build/$*/place_gp_v.log)

# What the early sign-off of each level reads: its placed DEF, and at the top the partitions' placement
# views, which its placement was made against.
.PHONY: ci-early
ci-early: build/prs_lane/place.def build/prs_merge/place.def build/prs_top/place.def

.PHONY: ci-equivalence
ci-equivalence: build/prs_lane/place_gp.v
	$(call equivalence,prs_lane,$(realpath build)/prs_lane/equivalence,build/prs_lane/place_gp.v,build/prs_lane/stages,$(RTL_prs_lane))

# ============================================================================
# TEST
# ============================================================================

include scripts/checks.mk
include scripts/budgets.mk

# BLOCK CLOCKS
# Each partition's flop latencies at SS and FF on its own sign-off run, in the clock report's session with
# its clock port at the top's leaf slew, as its views are timed. They stand beside the views.
BLOCK_CLOCK_CORNERS = SS:WC FF:BC

build/%/stamps/clocks.sha: build/%/views/list.txt FORCE
	$(call refresh_stamp,$(VIEW_RUN)/layout/final.v $(foreach pair,$(BLOCK_CLOCK_CORNERS),$(VIEW_RUN)/parasitics/$(firstword $(subst :, ,$(pair))).spef) \
	  $(call level_sdc,$*) scripts/clock_report.tcl scripts/load_levels.tcl,VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$*))

build/%/views/clocks.txt: build/%/stamps/clocks.sha $(TIMING_LIBERTY)
	@status=0; \
	for pair in $(BLOCK_CLOCK_CORNERS); do \
	  corner=$${pair%:*}; \
	  CLOCK_SLEW='$(VIEW_CLOCK_SLEW_$*)' CLOCK_VIEW_CORNER=$${pair#*:} CLOCK_LEVEL=$(call module,$*) CHECK_CORNER=$$corner \
	    $(call timing_env,$(call module,$*) $(VIEW_RUN),build/$*/views) $(call timer,scripts/clock_report.tcl,build/$*/views/clock_$$corner.log) \
	    || status=1; \
	  grep -h '^clock report.*\(flop\|FAIL\)' build/$*/views/clock_$$corner.log; \
	  $(call parasitics_fit,build/$*/views/clock_$$corner.log,block clocks $* $$corner); \
	done; \
	[ $$status -eq 0 ] || exit 1
	ls build/$*/views/clock_$(call module,$*)_*.txt > $@

# BLOCK CLOCK LAGS
# The top's final tree stage lags each block's clock pin by what flow/block_lags.py computes from the
# block's WC view and its flop mean at SS, so that the builder balances the block's mean arrival rather
# than its view's latest. BLOCK_CLOCK_AIM is the top's own target, how far ahead of the top's own flops
# the blocks' flops are aimed (ps). It is 0 because the clock report balances the means: a lead of 5 ps
# did not save stream hold buffers, since the builder's own tree moved by more (run CV2, record Clock
# views and block lags). A change of a view, a block's clock figures or the aim reruns the tree stage.
BLOCK_CLOCK_AIM = 0
BLOCK_LAGS = build/$(TOP)/final/block_lags.txt
BLOCK_LAG_INPUTS = $(foreach block,$(LANE) $(MERGE),build/$(block)/views/$(call module,$(block))_WC.lib build/$(block)/views/clock_$(call module,$(block))_SS.txt)

build/$(TOP)/final/stamps/lags.sha: build/$(LANE)/views/clocks.txt build/$(MERGE)/views/clocks.txt FORCE
	$(call refresh_stamp,flow/block_lags.py $(BLOCK_LAG_INPUTS),BLOCK_CLOCK_AIM=$(BLOCK_CLOCK_AIM))

$(BLOCK_LAGS): build/$(TOP)/final/stamps/lags.sha
	python3 flow/block_lags.py $(foreach block,$(LANE) $(MERGE),\
	  --block $(call module,$(block))=build/$(block)/views/$(call module,$(block))_WC.lib,build/$(block)/views/clock_$(call module,$(block))_SS.txt) \
	  --aim $(BLOCK_CLOCK_AIM) --out $@ --offsets $(BLOCK_OFFSETS)

# The five-level top drives the partitions' clock pins by a trunk of its own (flow/clock_trunk.tcl), sized
# to the blocks' flop offsets, which flow/block_lags.py writes beside the lags.
BLOCK_OFFSETS = build/$(TOP)/final/block_offsets.txt
$(BLOCK_OFFSETS): $(BLOCK_LAGS) ;
CLOCK_TRUNK_prs_top5 = $(BLOCK_OFFSETS) flow/clock_trunk_setup.tcl flow/clock_trunk.tcl flow/clock_trunk_procs.tcl \
  tools/clock_arrival.tcl

CTS_INPUTS_$(TOP)/final = $(BLOCK_LAGS) $(CLOCK_TRUNK_$(TOP))
build/$(TOP)/final/stamps/cts.sha: $(BLOCK_LAGS)

# After detailed routing the trunk is sized again on the extracted wires (flow/trunk_balance.tcl, the
# detailed route step's POST_DETAIL_ROUTE_TCL), against the clock report's span limits.
ROUTE_TRUNK_prs_top5 = flow/trunk_balance.tcl flow/clock_trunk_procs.tcl tools/clock_arrival.tcl $(BLOCK_OFFSETS)
ROUTE_INPUTS_$(TOP)/final = $(ROUTE_TRUNK_$(TOP))
ROUTE_SETTINGS_prs_top5/final = CLOCK_TRUNK_SPAN_LIMITS='$(CLOCK_SPAN_LIMITS_prs_top5)'

# TREE STABILITY TRIAL
# The final top's tree stage built again from its placement with every computed lag moved by each of
# TREE_TRIAL_SHIFTS (ps), in flow variants of its own, and compared with the built one at the tree stage:
# the span of the partitions' and the top's own mean flop arrivals, the spread of the top's own flops and
# the hold buffers of the stage's repair (scripts/tree_trial.tcl).
TREE_TRIAL_SHIFTS = 1 -1
TREE_TRIAL = build/$(TOP)/final/trial
ORFS_FINAL_TOP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/final/config.mk \
  $(FLOW_TOOL_ARGS)
TRIAL_RESULTS = build/$(TOP)/final/results/asap7/$(TOP)
TRIAL_REPORTS = build/$(TOP)/final/reports/asap7/$(TOP)
TRIAL_ENV = TRIAL_CLOCKS="$(foreach block,$(LANE) $(MERGE),$(call module,$(block)) build/$(block)/views)" STAGE=4_cts

# $(call tree_trial_report,VARIANT,LABEL,TREE STAGE LOG): the hold buffers are those of every repair pass
# of the stage, and the port buffers made delay cells are counted apart.
tree_trial_report = TRIAL_LABEL=$(2) $(TRIAL_ENV) $(ORFS_FINAL_TOP) FLOW_VARIANT=$(1) RUN_LOG_NAME_STEM=tree_trial run \
  RUN_SCRIPT=$(CURDIR)/scripts/tree_trial.tcl > $(TREE_TRIAL)/$(2).log 2>&1 || { tail -5 $(TREE_TRIAL)/$(2).log; exit 1; }; \
  grep '^tree trial' $(TREE_TRIAL)/$(2).log | tee -a $(TREE_TRIAL)/table.txt; \
  hold=$$(grep -o 'Inserted [0-9]* hold buffers' $(3) | awk '{sum += $$2} END {print sum + 0}'); \
  ports=$$(awk '/^port_delay_cells/ {print $$2}' $(TRIAL_REPORTS)/$(1)/4_cts_repair.txt); \
  [ -n "$$ports" ] || { echo "tree trial $(2): FAIL, no port delay cells in $(TRIAL_REPORTS)/$(1)/4_cts_repair.txt"; exit 1; }; \
  echo "tree trial $(2): $$hold hold buffers, $$ports port buffers made delay cells" | tee -a $(TREE_TRIAL)/table.txt

.PHONY: tree-trial
tree-trial: build/$(TOP)/final/cts.def
	@rm -rf $(TREE_TRIAL) && mkdir -p $(TREE_TRIAL)
	@$(call tree_trial_report,base,built,build/$(TOP)/final/cts.log)
	@for shift in $(TREE_TRIAL_SHIFTS); do \
	  variant=lag$$shift; \
	  rm -rf $(TRIAL_RESULTS)/$$variant $(TRIAL_REPORTS)/$$variant && mkdir -p $(TRIAL_RESULTS)/$$variant; \
	  cp $(TRIAL_RESULTS)/base/3_place.odb $(TRIAL_RESULTS)/base/3_place.sdc $(TRIAL_RESULTS)/$$variant/; \
	  python3 flow/block_lags.py $(foreach block,$(LANE) $(MERGE),\
	    --block $(call module,$(block))=build/$(block)/views/$(call module,$(block))_WC.lib,build/$(block)/views/clock_$(call module,$(block))_SS.txt) \
	    --aim $$(echo "$(BLOCK_CLOCK_AIM) - ($$shift)" | bc) --out $(TREE_TRIAL)/lags$$shift.txt \
	    --offsets $(TREE_TRIAL)/offsets$$shift.txt > /dev/null || exit 1; \
	  $(ORFS_FINAL_TOP) FLOW_VARIANT=$$variant BLOCK_CLOCK_LAGS=$(CURDIR)/$(TREE_TRIAL)/lags$$shift.txt \
	    BLOCK_CLOCK_OFFSETS=$(CURDIR)/$(TREE_TRIAL)/offsets$$shift.txt do-4_1_cts do-4_cts \
	    > $(TREE_TRIAL)/cts$$shift.log 2>&1 || { tail -20 $(TREE_TRIAL)/cts$$shift.log; exit 1; }; \
	  $(call tree_trial_report,$$variant,lags$$shift,$(TREE_TRIAL)/cts$$shift.log); \
	done

# VIEWS AGAINST THE PARTITIONS
# Each view at each corner against its partition's routed netlist on sign-off's parasitics (the run in
# CHECK_RUNS): clock insertion, clock to output and input setup and hold, within 5 ps. COMPARE_VIEWS
# names the view folders, with % for the level's stem (prs_lane5 for the derivative's lane). The rules stand after the checks' include, since their
# prerequisites name its Liberty copies.
COMPARE_VIEWS ?= build/%/views
COMPARE_OUT ?= $(CHECKS)/views
COMPARE_LEVELS ?= $(LANE) $(MERGE)
COMPARE_CORNERS ?= SS:WC TT:TC FF:BC

# $(call compare_view,LEVEL,CORNER,VIEW CORNER)
define compare_view
run=$$(set -- $(CHECK_RUNS); while [ $$# -gt 1 ]; do [ "$$1" = $(call module,$(1)) ] && echo $$2; shift 2; done); \
sessions=; \
for side in partition view; do \
  COMPARE_LEVEL=$(call module,$(1)) CHECK_CORNER=$(2) COMPARE_SIDE=$$side COMPARE_RUN=$${run:-none} CHECK_OUT=$(COMPARE_OUT) \
    COMPARE_VIEW=$(subst %,$(1),$(COMPARE_VIEWS))/$(call module,$(1))_$(3).lib CHECK_LIBS="$(call corner_liberty,$(2))" \
    $(call timer,scripts/compare_views.tcl,$(COMPARE_OUT)/$(1)_$(2)_$$side.log) & \
  sessions="$$sessions $$!"; \
done; \
for session in $$sessions; do wait $$session || status=1; done; \
grep -h '^views compare.*FAIL' $(COMPARE_OUT)/$(1)_$(2)_partition.log $(COMPARE_OUT)/$(1)_$(2)_view.log; \
$(call parasitics_fit,$(COMPARE_OUT)/$(1)_$(2)_partition.log,views compare $(1) $(2)); \
python3 scripts/compare_views.py --level $(call module,$(1)) --corner $(2) --partition $(COMPARE_OUT)/$(call module,$(1))_$(2)_partition.tsv \
  --view $(COMPARE_OUT)/$(call module,$(1))_$(2)_view.tsv --out $(COMPARE_OUT)/$(1)_$(2).txt || status=1;
endef

.PHONY: views-compare
views-compare: $(call corner_liberty,SS) $(call corner_liberty,TT) $(call corner_liberty,FF)
	@mkdir -p $(COMPARE_OUT)
	@rm -f $(COMPARE_OUT)/*.tsv
	@status=0; \
	$(foreach stem,$(COMPARE_LEVELS),$(foreach pair,$(COMPARE_CORNERS),\
	  $(call compare_view,$(stem),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))) \
	cat $(COMPARE_OUT)/prs_*_??.txt > $(COMPARE_OUT)/table.txt; \
	exit $$status

# The lane's placement views, whose clocks are ideal and wires estimated, must fail the comparison.
.PHONY: views-compare-selftest
views-compare-selftest:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory views-compare COMPARE_VIEWS='build/%/views_place' COMPARE_LEVELS=$(LANE) \
	  COMPARE_CORNERS=SS:WC COMPARE_OUT=$(CHECKS)/views_selftest > $(CHECKS)/views_selftest.log 2>&1; then \
	  echo "views compare selftest: FAIL, the placement views passed"; exit 1; fi
	@grep -q '^views compare prs_lane SS: FAIL' $(CHECKS)/views_selftest.log \
	  || { echo "views compare selftest: FAIL, no failure of the comparison itself"; tail -5 $(CHECKS)/views_selftest.log; exit 1; }
	@echo "views compare selftest: pass, the placement views were refused"

# VIEWS AT THE TOP
# The top's routed netlist on its sign-off parasitics with the partitions' views, as the top's sign-off times
# it, against all levels flat: hold at FF and setup at SS at every partition pin. The views may be at most
# 5 ps optimistic. Pins on paths to the top's ports are listed but not judged, because the two sessions take
# the mean clock arrival of the port budgets over different registers.
TOP_VIEWS_OUT ?= $(CHECKS)/views_top
TOP_VIEWS_PORTS := ^u_lane[0-3]/(in_|scan_in)|^u_merge/(vec_|scan_out)

# $(call top_views_session,CORNER,SIDE,VIEW CORNER)
top_views_session = CHECK_CORNER=$(1) COMPARE_SIDE=$(2) $(call timing_env,$(CHECK_RUNS),$(TOP_VIEWS_OUT)) \
  COMPARE_BLOCK_LIBS="$(foreach stem,$(COMPARE_LEVELS),$(subst %,$(stem),$(COMPARE_VIEWS))/$(call module,$(stem))_$(3).lib)" \
  $(call timer,scripts/compare_views_top.tcl,$(TOP_VIEWS_OUT)/$(1)_$(2).log)

.PHONY: views-top-compare
views-top-compare: $(TIMING_LIBERTY)
	@mkdir -p $(TOP_VIEWS_OUT)
	@rm -f $(TOP_VIEWS_OUT)/*.tsv
	@status=0; sessions=; \
	for pair in SS:WC FF:BC; do \
	  for side in flat views; do \
	    $(call top_views_session,$${pair%:*},$$side,$${pair#*:}) & sessions="$$sessions $$!"; \
	  done; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	grep -h '^views at the top' $(TOP_VIEWS_OUT)/*.log; \
	for corner in SS FF; do \
	  $(call parasitics_fit,$(TOP_VIEWS_OUT)/$${corner}_flat.log,views at the top $$corner); \
	  python3 scripts/compare_views_top.py --corner $$corner --flat $(TOP_VIEWS_OUT)/pins_$${corner}_flat.tsv \
	    --views $(TOP_VIEWS_OUT)/pins_$${corner}_views.tsv --ports '$(TOP_VIEWS_PORTS)' --tolerance 5 \
	    --out $(TOP_VIEWS_OUT)/table_$$corner.txt || status=1; \
	done; \
	exit $$status

# The placement views, whose clocks are ideal and wires estimated, must fail it.
.PHONY: views-top-compare-selftest
views-top-compare-selftest:
	@if $(MAKE) --no-print-directory views-top-compare COMPARE_VIEWS='build/%/views_place' \
	  TOP_VIEWS_OUT=$(CHECKS)/views_top_selftest > $(CHECKS)/views_top_selftest.log 2>&1; then \
	  echo "views at the top selftest: FAIL, the placement views passed"; exit 1; fi
	@grep -q '^views at the top [SF][SF]: FAIL, the views are' $(CHECKS)/views_top_selftest.log \
	  || { echo "views at the top selftest: FAIL, no failure of the comparison itself"; tail -5 $(CHECKS)/views_top_selftest.log; exit 1; }
	@grep -h '^views at the top [SF][SF]: ' $(CHECKS)/views_top_selftest.log
	@echo "views at the top selftest: pass, the placement views were refused"

include scripts/handoff.mk

# The CI checks: sign-off's function checks, the flow of every level through placement with the
# floorplan check and the equivalence check, and the early sign-off of every level.
.PHONY: ci
ci:
	scripts/ci.sh

# The whole sign-off: every level of the base to GDS, the sign-off command at every level, the own checks,
# then the ECO revision on the base's routed partitions and its own checks (eco/revision.mk). The
# partitions' runs come first, since their parasitics time the views that the top is made against. A
# failing level does not stop the others, and the target fails if any failed.
.PHONY: signoff
signoff:
	$(MAKE) -j2 final-$(LANE) final-$(MERGE)
	status=0; \
	$(MAKE) -j2 signoff-$(LANE) signoff-$(MERGE) SIGNOFF_JOBS=7 || status=1; \
	$(MAKE) final-$(TOP) || exit 1; \
	$(MAKE) -j2 -k signoff-$(TOP) views-compare SIGNOFF_JOBS=11 || status=1; \
	for check in scan-sim xcheck flat-timing clock-report views-top-compare sram-power hold-buffers; do $(MAKE) $$check || status=1; done; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The same for the five-level derivative, whose merge is the four-level one with its own runs.
.PHONY: signoff5
signoff5:
	$(MAKE) signoff VARIANT=5

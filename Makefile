SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

include tools/tools.mk
include flow/outline.mk

LEVELS := prs_lane prs_merge prs_top

# ============================================================================
# IMPLEMENTATION FLOW
# ============================================================================

# SOURCES
COMMON_RTL = rtl/prs_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_prs_lane = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_prs_merge = $(COMMON_RTL) $(sort $(wildcard rtl/merge/*.sv))
RTL_prs_top = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv rtl/merge/*.sv rtl/top/*.sv))
BLACKBOXES_prs_top = prs_lane prs_merge
VIEWS_prs_top = build/prs_lane/views/list.txt build/prs_merge/views/list.txt
IMAGE_LEFS_prs_top = build/prs_lane/views/prs_lane.lef build/prs_merge/views/prs_merge.lef

# Each stage runs again when the content of its inputs changes, not their dates. A stamp holds the sums
# of the inputs and is rewritten only when they differ.
define refresh_stamp
@mkdir -p $(dir $@)
@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

FLOW_SCRIPTS = flow/$*/config.mk flow/outline.mk tools/tools.mk flow/report_stage.tcl flow/write_def.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk $(FLOW_TOOL_ARGS)
RESULTS = build/$*/results/asap7/$*/base
REPORTS = build/$*/reports/asap7/$*/base
MACRO_LEFS = $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# $(call stage_outputs,STAGE_ODB,NAME): DEF for exchange and a picture
define stage_outputs
STAGE_ODB=$(RESULTS)/$(1) STAGE_DEF=build/$*/$(2).def $(call pnr_script,flow/write_def.tcl,build/$*/$(2)_def.log)
QT_QPA_PLATFORM=offscreen STAGE_DEF=build/$*/$(2).def STAGE_IMAGE=build/$*/$(2).png IMAGE_RESOLUTION=0.15 \
  IMAGE_LEFS="$(MACRO_LEFS) $(IMAGE_LEFS_$*)" openroad -exit -no_init flow/save_image.tcl > build/$*/$(2)_image.log 2>&1
endef

# SYNTHESIS
build/%/stamps/synth.sha: FORCE
	$(call refresh_stamp,$(RTL_$*) constraints/$*.sdc tools/synth.tcl tools/tools.mk)

build/%/synth.v: build/%/stamps/synth.sha
	@mkdir -p build/$*
	$(call synthesize,$*,build/$*,constraints/$*.sdc,$(BLACKBOXES_$*),$(RTL_$*))
	@grep -E '^(cells|registers|area|worst slack)' build/$*/synth.log

# FLOORPLAN
build/%/stamps/floorplan.sha: build/%/synth.v FORCE
	$(call refresh_stamp,build/$*/synth.v constraints/$*.sdc $(FLOW_SCRIPTS) $(wildcard flow/$*/*.tcl) \
	  flow/partition_pdn.tcl flow/edge_pins.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/ci_checks.tcl $(VIEWS_$*) \
	  $$(cat /dev/null $(VIEWS_$*)))

build/prs_top/stamps/floorplan.sha: $(VIEWS_prs_top)

build/%/floorplan.def: build/%/stamps/floorplan.sha
	@mkdir -p $(RESULTS)
	cp build/$*/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/$*.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > build/$*/floorplan.log 2>&1 || { tail -20 build/$*/floorplan.log; exit 1; }
	CHECK_STAGE=floorplan CHECK_ODB=2_floorplan.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	  > build/$*/floorplan_check.log 2>&1 || { grep -E 'FAIL|Error' build/$*/floorplan_check.log; exit 1; }
	$(call stage_outputs,2_floorplan.odb,floorplan)

# GLOBAL PLACEMENT
build/%/stamps/place_gp.sha: build/%/floorplan.def FORCE
	$(call refresh_stamp,build/$*/floorplan.def $(FLOW_SCRIPTS) flow/scan_stitch.tcl flow/port_buffers.tcl flow/ci_checks.tcl)

build/%/place_gp.def: build/%/stamps/place_gp.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > build/$*/place_gp.log 2>&1 \
	  || { tail -20 build/$*/place_gp.log; exit 1; }
	CHECK_STAGE=place CHECK_ODB=3_3_place_gp.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	  > build/$*/place_gp_check.log 2>&1 || { grep -E 'FAIL|Error' build/$*/place_gp_check.log; exit 1; }
	$(call stage_outputs,3_3_place_gp.odb,place_gp)

# DETAILED PLACEMENT
build/%/stamps/place.sha: build/%/place_gp.def FORCE
	$(call refresh_stamp,build/$*/place_gp.def $(FLOW_SCRIPTS) flow/place_repair.tcl)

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

# PARTITION VIEWS
# LEF abstract and one timing view a corner, for the top.
build/%/stamps/views.sha: build/%/place.def FORCE
	$(call refresh_stamp,build/$*/place.def constraints/$*.sdc $(FLOW_SCRIPTS) flow/write_views.tcl)

build/%/views/list.txt: build/%/stamps/views.sha
	@mkdir -p build/$*/views
	for corner in WC TC BC; do \
	  VIEW_SOURCE=3_place VIEW_DIR=$(CURDIR)/build/$*/views $(ORFS) CORNERS=$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl > build/$*/views_$$corner.log 2>&1 \
	    || { tail -20 build/$*/views_$$corner.log; exit 1; }; \
	done
	ls build/$*/views/*.lef build/$*/views/*.lib > $@

# LEVEL TARGETS
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) views-$(level))
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/floorplan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/place.def))
$(foreach level,$(LEVELS),$(eval views-$(level): build/$(level)/views/list.txt))

.PHONY: flow check-floorplan
flow: $(foreach level,$(LEVELS),place-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# FLOORPLAN AND SCAN CHECK
define check_floorplan_rule
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): build/$(1)/place.def
	set -o pipefail; CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/place.def CHECK_LEFS="$(MACRO_LEFS) $(IMAGE_LEFS_$(1))" \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep '^check_floorplan'
endef
$(foreach level,$(LEVELS),$(eval $(call check_floorplan_rule,$(level))))

# ============================================================================
# CONTINUOUS INTEGRATION
# ============================================================================

# The lane through global placement, held to its constraints, macros and supplies.
.PHONY: ci-flow
ci-flow: build/prs_lane/place_gp.def

# That netlist, with its scan flops stitched, against the RTL.
build/%/place_gp.v: build/%/place_gp.def
	STAGE_ODB=$(RESULTS)/3_3_place_gp.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl,build/$*/place_gp_v.log)

# What the early sign-off of each level reads: the placed lane, and the netlists of the merge and the top,
# which CI does not place.
.PHONY: ci-early
ci-early: build/prs_lane/place_gp.def build/prs_merge/synth.v build/prs_top/synth.v

.PHONY: ci-equivalence
ci-equivalence: build/prs_lane/place_gp.v
	$(call equivalence,prs_lane,$(realpath build)/prs_lane/equivalence,build/prs_lane/place_gp.v,build/prs_lane/stages,$(RTL_prs_lane))

# ============================================================================
# TEST
# ============================================================================

include scripts/checks.mk

# The CI checks: sign-off's function checks, the flow of every level through placement with the
# floorplan check and the equivalence check, and the early sign-off of every level.
.PHONY: ci
ci:
	scripts/ci.sh

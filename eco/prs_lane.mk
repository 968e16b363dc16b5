# ============================================================================
# LANE ECO
# ============================================================================

# PATCHED LANE SYNTHESIS
# The base's script, constraints and settings on the patched copy, with the derivative's define.
ECO_LANE = build/eco/$(LANE)
ECO_RTL_prs_lane = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_$(LANE)))

.PHONY: eco-$(LANE)-synth
eco-$(LANE)-synth: $(ECO_LANE)/synth.v

$(ECO_LANE)/stamps/synth.sha: $(ECO_SRC)/.applied FORCE
	$(call refresh_stamp,$(ECO_RTL_prs_lane) $(call level_sdc,$(LANE)) tools/synth.tcl tools/tools.mk,$(if $(DEFINES_$(LANE)),SYNTH_DEFINES=$(DEFINES_$(LANE))))

$(ECO_LANE)/synth.v: $(ECO_LANE)/stamps/synth.sha
	@mkdir -p $(ECO_LANE)
	$(if $(DEFINES_$(LANE)),SYNTH_DEFINES='$(DEFINES_$(LANE))' )$(call synthesize,$(call module,$(LANE)),$(ECO_LANE),$(call level_sdc,$(LANE)),,$(ECO_RTL_prs_lane))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_LANE)/synth.log

# ECO ON THE ROUTED LANE
# The script edits a copy of the base's routed database in a flow variant of its own, then the flow's
# final report and GDS steps run on its result as on the base's. The compare's register sits in the tree's
# leaf stage, which moves with the depth, so a derivative's depth goes to the script as ECO_TREE_LEVELS.
BASE_LANE_RESULTS = build/$(LANE)/results/asap7/$(LANE)/base
ECO_FLOW = $(ECO_LANE)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/$(LANE)/eco
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/$(LANE)/eco
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(LANE)/config.mk \
  $(FLOW_TOOL_ARGS) WORK_HOME=$(CURDIR)/$(ECO_FLOW) FLOW_VARIANT=eco
ECO_SCRIPT = flow/prs_lane/eco/length_check.tcl
ECO_TREE_LEVELS = $(patsubst PRS_TREE_LEVELS=%,%,$(filter PRS_TREE_LEVELS=%,$(DEFINES_$(LANE))))

.PHONY: eco-$(LANE)-route eco-$(LANE)-final eco-$(LANE)-views
eco-$(LANE)-route: $(ECO_RESULTS)/6_1_fill.odb
eco-$(LANE)-final: $(ECO_LANE)/final.def
eco-$(LANE)-views: $(ECO_LANE)/views/list.txt

$(ECO_LANE)/stamps/route.sha: build/$(LANE)/final.def FORCE
	$(call refresh_stamp,$(BASE_LANE_RESULTS)/6_final.odb $(BASE_LANE_RESULTS)/6_final.sdc $(ECO_SCRIPT) flow/filler_gaps.tcl \
	  $(call eco_config,$(LANE)) flow/outline.mk tools/tools.mk,$(if $(ECO_TREE_LEVELS),ECO_TREE_LEVELS=$(ECO_TREE_LEVELS)))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LANE)/stamps/route.sha
	@mkdir -p $(ECO_RESULTS)
	cp $(BASE_LANE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(BASE_LANE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(if $(ECO_TREE_LEVELS),ECO_TREE_LEVELS=$(ECO_TREE_LEVELS) )$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) > $(ECO_LANE)/route.log 2>&1 || { tail -20 $(ECO_LANE)/route.log; exit 1; }
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc
	@grep -E '^ECO|overflow|Total number of violations|Number of violations' $(ECO_LANE)/route.log

# The final database, DEF, netlist and GDS as the base makes them, and the summary on extracted wires.
$(ECO_LANE)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LANE)/final.log 2>&1 || { tail -20 $(ECO_LANE)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LANE)/final.gds
	STAGE=6_final STAGE_EXTRACT=1 $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl > $(ECO_LANE)/final_report.log 2>&1 \
	  || { tail -20 $(ECO_LANE)/final_report.log; exit 1; }
	STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl,$(ECO_LANE)/final_def.log)
	@cat $(ECO_REPORTS)/6_final_summary.txt

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def ;

# The views wait for the ECO's whole sign-off run, whose parasitics time them.
$(ECO_LANE)/stamps/views.sha: $(ECO_LANE)/final.def FORCE
	$(call eco_views_stamp,$(LANE))

$(ECO_LANE)/views/list.txt: $(ECO_LANE)/stamps/views.sha
	$(call eco_views,$(LANE),$(ECO_ORFS))

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the patched synthesis as hints, as ci-equivalence
# checks the base.
.PHONY: eco-$(LANE)-equivalence
eco-$(LANE)-equivalence: $(ECO_LANE)/final.v $(ECO_LANE)/synth.v
	$(call equivalence,$(call module,$(LANE)),$(realpath build)/eco/$(LANE)/equivalence,$(ECO_LANE)/final.v,$(ECO_LANE)/stages,$(addprefix -D ,$(DEFINES_$(LANE))) $(ECO_RTL_prs_lane))

$(ECO_LANE)/final.v: $(ECO_LANE)/final.def
	STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl,$(ECO_LANE)/final_v.log)

# SIGN-OFF
# The ECO's own configuration, with the base's limits and a [frozen] table against the base's layout. The
# output folder is fixed, since the views and the ECO top read it.
.PHONY: eco-$(LANE)-signoff
eco-$(LANE)-signoff: $(ECO_LANE)/final.def $(ECO_LANE)/synth.v $(ECO_SRC)/.applied
	signoff run signoff/$(LANE)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(LANE)_eco

# BASE UNCHANGED
# Each stamp of the base lane is refreshed alone, with its stage input taken as it is, and compared with
# the stamp before. A changed stamp means that make would rebuild the base from that stage on. Each depth
# keeps its saved stamps apart, because they are put back into its lane's folder at the end.
BASE_LANE_STAMPS = synth: floorplan:synth.v place_gp:floorplan.def place:place_gp.def cts:place.def \
  grt:cts.def route:grt.def final:route.def views:final.def
BASE_LANE_SAVED = build/eco/base_stamps$(VARIANT)

.PHONY: eco-$(LANE)-base-check
eco-$(LANE)-base-check:
	@rm -rf $(BASE_LANE_SAVED) && mkdir -p build/eco && cp -rp build/$(LANE)/stamps $(BASE_LANE_SAVED)
	@for pair in $(BASE_LANE_STAMPS); do \
	  stage=$${pair%%:*}; input=$${pair#*:}; \
	  $(MAKE) --no-print-directory $${input:+-o build/$(LANE)/$$input} build/$(LANE)/stamps/$$stage.sha || exit 1; \
	done
	@status=0; \
	for pair in $(BASE_LANE_STAMPS); do \
	  stamp=$${pair%%:*}.sha; \
	  if cmp -s $(BASE_LANE_SAVED)/$$stamp build/$(LANE)/stamps/$$stamp; then echo "base unchanged: $$stamp"; \
	  else echo "base changed: $$stamp"; status=1; fi; \
	done; \
	cp -p $(BASE_LANE_SAVED)/*.sha build/$(LANE)/stamps/; exit $$status

# SIGN-OFF SLACK OF THE CHANGED PATHS
# Read from the timing tables of the base's and the ECO's whole sign-off runs.
.PHONY: eco-$(LANE)-slack
eco-$(LANE)-slack:
	python3 eco/endpoint_slack.py --run base=build/signoff/$(LANE) --run eco=build/signoff/$(LANE)_eco \
	  --group 'status 0=u_leaf.wb_status[[]0]$$_DFF_P_/D' --group 'status 1=u_leaf.wb_status[[]1]$$_DFF_P_/D' \
	  --group 'status 2=u_leaf.wb_status[[]2]$$_DFF_P_/D' --group 'done=u_leaf.wb_done$$_DFF_P_/D' \
	  --group 'context write=u_leaf.context_write$$_DFF_P_/D' --group 'offset update=u_extract.s6_end_offset*/D' \
	  --group 'whole lane=*' | tee $(ECO_LANE)/signoff_slack.txt

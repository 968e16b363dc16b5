# ============================================================================
# MERGE ECO
# ============================================================================

# PATCHED MERGE SYNTHESIS
# The base's script, constraints and settings on the patched copy.
ECO_MERGE = build/eco/prs_merge
ECO_RTL_prs_merge = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_prs_merge))

.PHONY: eco-prs_merge-synth
eco-prs_merge-synth: $(ECO_MERGE)/synth.v

$(ECO_MERGE)/stamps/synth.sha: $(ECO_SRC)/.applied FORCE
	$(call refresh_stamp,$(ECO_RTL_prs_merge) constraints/prs_merge.sdc tools/synth.tcl tools/tools.mk)

$(ECO_MERGE)/synth.v: $(ECO_MERGE)/stamps/synth.sha
	@mkdir -p $(ECO_MERGE)
	$(call synthesize,prs_merge,$(ECO_MERGE),constraints/prs_merge.sdc,,$(ECO_RTL_prs_merge))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_MERGE)/synth.log

# BASE UNCHANGED
# Every stamp of the base merge is refreshed with its outputs taken as current, so that nothing is rebuilt.
# A stamp whose inputs changed fails the target, and the saved stamps are put back so that the base's
# database is not taken for stale.
ECO_BASE_STAMPS = $(foreach stage,synth floorplan place_gp place cts grt route final views,build/prs_merge/stamps/$(stage).sha)
ECO_BASE_OUTPUTS = $(foreach output,synth.v floorplan.def place_gp.def place.def cts.def grt.def route.def final.def,build/prs_merge/$(output))

.PHONY: eco-prs_merge-base-check
eco-prs_merge-base-check:
	@mkdir -p $(ECO_MERGE)/base_stamps
	@cp -a $(ECO_BASE_STAMPS) $(ECO_MERGE)/base_stamps/
	@$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_BASE_OUTPUTS)) $(ECO_BASE_STAMPS) > $(ECO_MERGE)/base_check.log 2>&1 \
	  || { tail -20 $(ECO_MERGE)/base_check.log; exit 1; }
	@if grep 'inputs changed' $(ECO_MERGE)/base_check.log; then \
	  cp -a $(ECO_MERGE)/base_stamps/*.sha build/prs_merge/stamps/; \
	  echo "eco-prs_merge-base-check: FAIL, the base merge would be rebuilt"; exit 1; \
	fi
	@echo "eco-prs_merge-base-check: PASS, $(words $(ECO_BASE_STAMPS)) stamps of the base merge unchanged"

# ECO ON THE ROUTED MERGE
# The script edits a copy of the base's routed database in a flow variant of its own, then the flow's
# final report and GDS steps run on its result as on the base's.
BASE_MERGE_RESULTS = build/prs_merge/results/asap7/prs_merge/base
ECO_MERGE_FLOW = $(ECO_MERGE)/flow
ECO_MERGE_RESULTS = $(ECO_MERGE_FLOW)/results/asap7/prs_merge/eco
ECO_MERGE_REPORTS = $(ECO_MERGE_FLOW)/reports/asap7/prs_merge/eco
ECO_MERGE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/prs_merge/config.mk \
  $(FLOW_TOOL_ARGS) WORK_HOME=$(CURDIR)/$(ECO_MERGE_FLOW)
ECO_MERGE_SCRIPT = flow/prs_merge/eco/deepest_backlog.tcl

.PHONY: eco-prs_merge-route eco-prs_merge-final
eco-prs_merge-route: $(ECO_MERGE_RESULTS)/6_1_fill.odb
eco-prs_merge-final: $(ECO_MERGE)/final.def

$(ECO_MERGE)/stamps/route.sha: build/prs_merge/final.def FORCE
	$(call refresh_stamp,$(BASE_MERGE_RESULTS)/6_final.odb $(BASE_MERGE_RESULTS)/6_final.sdc $(ECO_MERGE_SCRIPT) \
	  flow/prs_merge/config.mk flow/outline.mk tools/tools.mk tools/pnr_settings.tcl tools/pnr_procs.tcl)

$(ECO_MERGE_RESULTS)/6_1_fill.odb: $(ECO_MERGE)/stamps/route.sha
	rm -rf $(ECO_MERGE_RESULTS) && mkdir -p $(ECO_MERGE_RESULTS)
	cp $(BASE_MERGE_RESULTS)/6_final.odb $(ECO_MERGE_RESULTS)/6_0_base.odb
	cp $(BASE_MERGE_RESULTS)/6_final.sdc $(ECO_MERGE_RESULTS)/6_0_base.sdc
	$(ECO_MERGE_ORFS) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=6_0_eco run RUN_SCRIPT=$(CURDIR)/$(ECO_MERGE_SCRIPT) \
	  > $(ECO_MERGE)/route.log 2>&1 || { tail -20 $(ECO_MERGE)/route.log; exit 1; }
	cp $(ECO_MERGE_RESULTS)/6_0_base.sdc $(ECO_MERGE_RESULTS)/6_1_fill.sdc
	cp $(ECO_MERGE_RESULTS)/6_0_base.sdc $(ECO_MERGE_RESULTS)/6_final.sdc
	@grep -E '^(pick logic|added|threshold swaps)|Resized|GRT-0014|Number of violations' $(ECO_MERGE)/route.log | tail -8

# The final database, DEF and GDS as the base makes them, and the summary on extracted wires.
$(ECO_MERGE)/final.def: $(ECO_MERGE_RESULTS)/6_1_fill.odb
	$(ECO_MERGE_ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_MERGE)/final.log 2>&1 || { tail -20 $(ECO_MERGE)/final.log; exit 1; }
	cp $(ECO_MERGE_RESULTS)/6_final.gds $(ECO_MERGE)/final.gds
	STAGE=6_final STAGE_EXTRACT=1 $(ECO_MERGE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
	  > $(ECO_MERGE)/final_report.log 2>&1 || { tail -20 $(ECO_MERGE)/final_report.log; exit 1; }
	STAGE_ODB=$(ECO_MERGE_RESULTS)/6_final.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl,$(ECO_MERGE)/final_def.log)
	@cat $(ECO_MERGE_REPORTS)/6_final_summary.txt

$(ECO_MERGE)/final.gds: $(ECO_MERGE)/final.def ;

# CHANGED PATHS
# Setup at the slow corner and hold at the fast one, from the arbiter's inputs, in the base and after the
# ECO, each on the flow's extraction of its own final database. The base's files are copied into a
# variant of the ECO's flow folder, so that nothing is written under the base's build.
ECO_MERGE_BEFORE = $(ECO_MERGE_FLOW)/results/asap7/prs_merge/base

.PHONY: eco-prs_merge-paths
eco-prs_merge-paths: $(ECO_MERGE)/changed_paths.txt

$(ECO_MERGE)/changed_paths.txt: $(ECO_MERGE)/final.def flow/prs_merge/eco/changed_paths.tcl
	@mkdir -p $(ECO_MERGE_BEFORE)
	cp $(foreach suffix,odb sdc spef,$(BASE_MERGE_RESULTS)/6_final.$(suffix)) $(ECO_MERGE_BEFORE)/
	for variant in base eco; do \
	  STAGE=6_final PATHS_REPORT=$(CURDIR)/$(ECO_MERGE)/paths_$$variant.txt $(ECO_MERGE_ORFS) FLOW_VARIANT=$$variant \
	    RUN_LOG_NAME_STEM=eco_paths run RUN_SCRIPT=$(CURDIR)/flow/prs_merge/eco/changed_paths.tcl \
	    > $(ECO_MERGE)/paths_$$variant.log 2>&1 || { tail -20 $(ECO_MERGE)/paths_$$variant.log; exit 1; }; \
	done
	{ echo "start end check corner base eco"; \
	  paste -d ' ' <(tail -n +2 $(ECO_MERGE)/paths_base.txt) <(tail -n +2 $(ECO_MERGE)/paths_eco.txt | cut -d ' ' -f 5); } \
	  | column -t > $@
	@cat $@

# EQUIVALENCE
# The routed netlist after the ECO against the patched RTL, with the patched synthesis as hints.
.PHONY: eco-prs_merge-equivalence
eco-prs_merge-equivalence: $(ECO_MERGE)/final.v $(ECO_MERGE)/synth.v
	$(call equivalence,prs_merge,$(realpath build)/eco/prs_merge/equivalence,$(ECO_MERGE)/final.v,$(ECO_MERGE)/stages,$(ECO_RTL_prs_merge))

$(ECO_MERGE)/final.v: $(ECO_MERGE)/final.def
	STAGE_ODB=$(ECO_MERGE_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl,$(ECO_MERGE)/final_v.log)

# PARTITION VIEWS
# The views wait for the ECO's whole sign-off run, whose parasitics time them.
.PHONY: eco-prs_merge-views
eco-prs_merge-views: $(ECO_MERGE)/views/list.txt

$(ECO_MERGE)/stamps/views.sha: $(ECO_MERGE)/final.def FORCE
	$(call eco_views_stamp,prs_merge)

$(ECO_MERGE)/views/list.txt: $(ECO_MERGE)/stamps/views.sha
	$(call eco_views,prs_merge,$(ECO_MERGE_ORFS))

# SIGN-OFF
# The ECO's own configuration, with the base's limits and a [frozen] table against the base's layout. The
# output folder is fixed, since the views and the ECO top read it.
.PHONY: eco-prs_merge-signoff
eco-prs_merge-signoff: $(ECO_MERGE)/final.def $(ECO_MERGE)/synth.v $(ECO_SRC)/.applied
	signoff run signoff/prs_merge_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/prs_merge_eco

.PHONY: eco-prs_merge
eco-prs_merge: eco-prs_merge-synth eco-prs_merge-final eco-prs_merge-paths eco-prs_merge-equivalence

# SIGN-OFF SLACK OF THE CHANGED PATHS
# The registers that the pick feeds, from the timing tables of the base's and the ECO's whole sign-off runs.
.PHONY: eco-prs_merge-slack
eco-prs_merge-slack:
	python3 eco/endpoint_slack.py --run base=build/signoff/prs_merge --run eco=build/signoff/prs_merge_eco \
	  --group 'grant=u_arbiter.grant*/D' --group 'tenant=grant_tenant_q*/D' \
	  --group 'entry select=data_select_q*/D,meta_select_q*/D' --group 'whole merge=*' | tee $(ECO_MERGE)/signoff_slack.txt

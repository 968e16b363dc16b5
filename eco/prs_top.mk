# ============================================================================
# ECO TOP
# ============================================================================

# TOP GDS
# The base top's final database is streamed again in a variant of its final flow, with the ECO
# partitions' layouts merged in place of the base's. The database and its DEF are the base's, copied, so
# the top's own layout does not change.
ECO_TOP = build/eco/$(TOP)
BASE_TOP_RESULTS = build/$(TOP)/final/results/asap7/$(TOP)/base
ECO_TOP_RESULTS = $(ECO_TOP)/flow/results/asap7/$(TOP)/eco
ECO_TOP_PARTITIONS = $(ECO_LANE)/final.gds $(ECO_MERGE)/final.gds
ECO_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/final/config.mk \
  $(FLOW_TOOL_ARGS) WORK_HOME=$(CURDIR)/$(ECO_TOP)/flow FLOW_VARIANT=eco ADDITIONAL_GDS="$(abspath $(ECO_TOP_PARTITIONS))"

.PHONY: eco-$(TOP)-gds
eco-$(TOP)-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/stamps/gds.sha: $(ECO_TOP_PARTITIONS) FORCE
	$(call refresh_stamp,$(BASE_TOP_RESULTS)/6_final.odb $(BASE_TOP_RESULTS)/6_final.def $(ECO_TOP_PARTITIONS) \
	  $(call eco_config,$(TOP)/final) flow/$(TOP)/config.mk flow/outline.mk tools/tools.mk)

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds.sha
	rm -rf $(ECO_TOP_RESULTS) && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/flow/logs/asap7/$(TOP)/eco
	cp $(BASE_TOP_RESULTS)/6_final.odb $(BASE_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/
	$(ECO_TOP_ORFS) do-gds > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	@for gds in $(ECO_TOP_PARTITIONS); do \
	  grep -q "$(CURDIR)/$$gds" $(ECO_TOP)/gds.log || { echo "ECO top: $$gds was not merged"; exit 1; }; done
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

# SIGN-OFF
# The base top's layout and netlist, timed against the ECO partitions' views, with their layouts in its
# GDS. The top is not made again, so its own rules are kept out of the prerequisites.
.PHONY: eco-$(TOP)-signoff
eco-$(TOP)-signoff: $(ECO_TOP)/final.gds $(ECO_LANE)/views/list.txt $(ECO_MERGE)/views/list.txt $(ECO_SRC)/.applied
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)_eco

# ============================================================================
# HAND-OFF
# ============================================================================

# For each revision, build/handoff/REVISION/LEVEL holds the level's GDS, LEF abstract, Liberty and SPEF at
# SS, TT and FF, netlist and the SDC of each mode, with a manifest of sums and sources and a table of
# clock arrivals. The partitions' files are those that the top's sign-off run read. Nothing here
# rebuilds a layout: a layout, run or view that is missing or stale fails the target.
# The derivative's hand-off goes to build/handoff5. Its levels are delivered under their modules' names,
# which its views and netlists carry, and their sign-off runs are those of its stems.
HANDOFF_REVISIONS := base eco
REVISION ?= $(HANDOFF_REVISIONS)
HANDOFF_PARTITIONS := $(LANE) $(MERGE)
HANDOFF_MODES := func shift
HANDOFF_OUT := build/handoff$(VARIANT)
HANDOFF_WORK := build/handoff_work$(VARIANT)
HANDOFF_TOP := $(call module,$(TOP))

# The hand-off shares the machine with the builds, so its sessions keep to four threads. Timing does
# not depend on the thread count.
HANDOFF_THREADS := 4

# REVISIONS
# Each level's folder (views and their stamp), final database, sign-off run and flow command. The ECO
# top is the base top's layout timed against the ECO partitions, so it keeps the base's database,
# copied into the ECO top's own flow folder, and reads the ECO partitions' views.
$(foreach stem,$(LEVELS),$(eval HANDOFF_HOME_$(stem)_base := build/$(stem)))
$(foreach stem,$(LEVELS),$(eval HANDOFF_HOME_$(stem)_eco := build/eco/$(stem)))
$(foreach stem,$(LEVELS),$(eval HANDOFF_RUN_$(stem)_base := build/signoff/$(stem)))
$(foreach stem,$(LEVELS),$(eval HANDOFF_RUN_$(stem)_eco := build/signoff/$(stem)_eco))
$(foreach stem,$(LEVELS),$(eval HANDOFF_CONFIG_$(stem)_base := signoff/$(stem).toml))
$(foreach stem,$(LEVELS),$(eval HANDOFF_CONFIG_$(stem)_eco := signoff/$(stem)_eco.toml))

HANDOFF_DB_$(LANE)_base := build/$(LANE)/results/asap7/$(LANE)/base/6_final.odb
HANDOFF_DB_$(MERGE)_base := build/$(MERGE)/results/asap7/$(MERGE)/base/6_final.odb
HANDOFF_DB_$(TOP)_base := build/$(TOP)/final/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_DB_$(LANE)_eco := $(ECO_RESULTS)/6_final.odb
HANDOFF_DB_$(MERGE)_eco := $(ECO_MERGE_RESULTS)/6_final.odb
HANDOFF_DB_$(TOP)_eco := $(ECO_TOP_RESULTS)/6_final.odb

HANDOFF_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_TOOL_ARGS)
HANDOFF_FLOW_$(LANE)_base = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(LANE)/config.mk
HANDOFF_FLOW_$(MERGE)_base = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(MERGE)/config.mk
HANDOFF_FLOW_$(TOP)_base = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/final/config.mk
HANDOFF_FLOW_$(LANE)_eco = $(ECO_ORFS)
HANDOFF_FLOW_$(MERGE)_eco = $(ECO_MERGE_ORFS) FLOW_VARIANT=eco
HANDOFF_FLOW_$(TOP)_eco = $(ECO_TOP_ORFS) \
  BLOCK_VIEWS="$(foreach block,$(HANDOFF_PARTITIONS),$(CURDIR)/$(HANDOFF_HOME_$(block)_eco)/views)"

# $(call handoff_block_libs,REVISION): the partitions' Liberty that the top of the revision is timed with
handoff_block_libs = $(foreach block,$(HANDOFF_PARTITIONS),$(foreach corner,WC TC BC,\
  $(HANDOFF_HOME_$(block)_$(1))/views/$(call module,$(block))_$(corner).lib))
handoff_spefs = $(foreach corner,SS TT FF,$(HANDOFF_RUN_$(1)_$(2))/parasitics/$(corner).spef)
handoff_tables = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(HANDOFF_RUN_$(1)_$(2))/timing/$(mode)/$(corner)/sta.tsv))

# $(call handoff_config,STEM): the flow configuration that the level's sessions read, with the four-level
# files that a derivative's includes
handoff_config = flow/$(1)/config.mk $(if $(filter $(TOP),$(1)),flow/$(1)/final/config.mk) \
  $(call derivative_config,$(1)$(if $(filter $(TOP),$(1)),/final)) flow/outline.mk tools/tools.mk

# $(call handoff_name,STEM): the level's name in the hand-off, its module's
handoff_name = $(call module,$(1))

# $(call handoff_present,REVISION,FILES): fails the recipe on the first missing file
handoff_present = for file in $(2); do [ -f $$file ] || { echo "handoff $(1): missing $$file"; exit 1; }; done

# TOP VIEWS
# The top's LEF abstract and one timing view a corner, written as the partitions' are: one corner a
# session, from the routed database on the SPEF of the top's own sign-off run at that corner, and from
# constraints without input drivers, with the chip's clock transition on the clock ports. Only the partitions' views of that corner are loaded. The abstract
# is then written again with its shapes as drawn, and no M7 shape may lie in a reserved band.
handoff_bands = python3 scripts/handoff.py bands --lef $(1) --layer M7 --x0 $(M7_BAND_X0) --width $(M7_BAND_WIDTH) \
  --pitch $(M7_BAND_PITCH) --count $(M7_BAND_COUNT)

define handoff_top_views
$(HANDOFF_HOME_$(TOP)_$(1))/stamps/views.sha: FORCE
	@$$(call handoff_present,$(1),build/$(TOP)/final.def $(HANDOFF_DB_$(TOP)_$(1)) $(call handoff_spefs,$(TOP),$(1)) \
	  $(call handoff_block_libs,$(1)))
	@python3 scripts/handoff.py run-read --run $(HANDOFF_RUN_$(TOP)_$(1)) build/$(TOP)/final.def $(call handoff_block_libs,$(1))
	$$(call refresh_stamp,build/$(TOP)/final.def $(HANDOFF_DB_$(TOP)_$(1)) $(call level_sdc,$(TOP)) flow/write_views.tcl $(VIEW_TIMING) scripts/handoff_lef.tcl \
	  $(call handoff_config,$(TOP)) $(call handoff_block_libs,$(1)) $(call handoff_spefs,$(TOP),$(1)),VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$(TOP)))

$(HANDOFF_HOME_$(TOP)_$(1))/views/list.txt: $(HANDOFF_HOME_$(TOP)_$(1))/stamps/views.sha
	@mkdir -p $$(@D)
	for pair in $(VIEW_CORNERS); do \
	  corner=$$$${pair%:*}; \
	  VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/$$(@D) VIEW_SPEF=$(CURDIR)/$(HANDOFF_RUN_$(TOP)_$(1))/parasitics/$$$${pair#*:}.spef \
	    VIEW_CLOCK_SLEW='$(VIEW_CLOCK_SLEW_$(TOP))' $(HANDOFF_FLOW_$(TOP)_$(1)) NUM_CORES=$(HANDOFF_THREADS) CORNERS=$$$$corner RUN_LOG_NAME_STEM=handoff_views_$$$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl > $$(@D)_$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)_$$$$corner.log; exit 1; }; \
	  ! grep -E 'not found|\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*spef' $$(@D)_$$$$corner.log \
	    || { echo "handoff $(1): the parasitics do not fit the top's layout ($$(@D)_$$$$corner.log)"; exit 1; }; \
	  test -s $$(@D)/$(HANDOFF_TOP)_$$$$corner.lib || { echo "handoff $(1): no view written at $$$$corner"; exit 1; }; \
	done
	HANDOFF_LEF=$(CURDIR)/$$(@D)/$(HANDOFF_TOP).lef $(HANDOFF_FLOW_$(TOP)_$(1)) NUM_CORES=$(HANDOFF_THREADS) \
	  RUN_LOG_NAME_STEM=handoff_lef run RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl > $$(@D)_lef.log 2>&1 \
	  || { tail -20 $$(@D)_lef.log; exit 1; }
	$(call handoff_bands,$$(@D)/$(HANDOFF_TOP).lef)
	ls $$(@D)/*.lef $$(@D)/*.lib > $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))

# CONSTRAINTS AND CLOCK ARRIVALS
# The level's SDC in each mode, read as sign-off reads it, one corner a session, on the final database
# with sign-off's SPEF of the corner, and written out whole. The budgets then name a register instead of
# calling sign-off's helper, so the chip needs neither the helper nor SDC_MODE. Each session also gives
# the clock arrivals of its corner, at the reference register and at every register. The mode's SDC in
# the hand-off is the one written at SS, with each clock's budgets counted from the register nearest
# sign-off's reference register at all three corners (scripts/handoff.py), since a chip times one SDC at
# every corner. The files take the level's name in the hand-off.
define handoff_constraints
$(HANDOFF_WORK)/$(2)/$(1)/stamps/constraints.sha: FORCE
	@$$(call handoff_present,$(2),$(HANDOFF_DB_$(1)_$(2)) $(call handoff_spefs,$(1),$(2)) $(call handoff_tables,$(1),$(2)) \
	  $(if $(filter $(TOP),$(1)),$(call handoff_block_libs,$(2))))
	$$(call refresh_stamp,$(HANDOFF_DB_$(1)_$(2)) $(call level_sdc,$(1)) scripts/handoff_sdc.tcl tools/clock_arrival.tcl $(call handoff_config,$(1)) \
	  $(call handoff_spefs,$(1),$(2)) $(call handoff_tables,$(1),$(2)) $(if $(filter $(TOP),$(1)),$(call handoff_block_libs,$(2))))

$(HANDOFF_WORK)/$(2)/$(1)/list.txt: $(HANDOFF_WORK)/$(2)/$(1)/stamps/constraints.sha
	for mode in $(HANDOFF_MODES); do \
	  for pair in $(VIEW_CORNERS); do \
	    corner=$$$${pair#*:}; \
	    stem=$(CURDIR)/$$(@D)/$(call handoff_name,$(1))_$$$${mode}_$$$$corner; \
	    HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_SDC=$$$$stem.sdc HANDOFF_CLOCKS=$$$${stem}_clocks.tsv \
	      HANDOFF_ARRIVALS=$$$${stem}_arrivals.tsv \
	      HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_RUN_$(1)_$(2))/parasitics/$$$$corner.spef \
	      HANDOFF_SIGNOFF_TABLE=$(CURDIR)/$(HANDOFF_RUN_$(1)_$(2))/timing/$$$$mode/$$$$corner/sta.tsv \
	      $(HANDOFF_FLOW_$(1)_$(2)) NUM_CORES=$(HANDOFF_THREADS) CORNERS=$$$${pair%:*} \
	      RUN_LOG_NAME_STEM=handoff_sdc_$$$${mode}_$$$$corner run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
	      > $$$$stem.log 2>&1 || { tail -20 $$$$stem.log; exit 1; }; \
	    ! grep -E 'not found|\[ERROR' $$$$stem.log || { echo "handoff $(2): $(1) $$$$mode $$$$corner did not read cleanly"; exit 1; }; \
	  done; \
	done
	ls $$(@D)/*.sdc $$(@D)/*_clocks.tsv $$(@D)/*_arrivals.tsv > $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach stem,$(LEVELS),\
  $(eval $(call handoff_constraints,$(stem),$(revision)))))

# SCAN CHAINS
# Each level's chains, written from a walk of its delivered netlist, or of a netlist of the same content.
# Both revisions take the walks of their scan shift check, make scan-sim and make eco-scan-sim.
handoff_netlist = $(HANDOFF_RUN_$(1)_$(2))/layout/final.v
HANDOFF_SCAN_SIM_base := scan-sim
HANDOFF_SCAN_SIM_eco := eco-scan-sim
$(foreach stem,$(LEVELS),$(eval HANDOFF_WALK_$(stem)_base := $(CHECKS)/scan/$(stem)/walk/$(stem)))
$(foreach stem,$(LEVELS),$(eval HANDOFF_WALK_$(stem)_eco := $(ECO_CHECKS)/scan/$(stem)/walk/$(stem)))

define handoff_scan
$(HANDOFF_WORK)/$(2)/$(1)/$(call handoff_name,$(1))_scan.txt: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	python3 scripts/handoff.py scan --level $(call handoff_name,$(1)) --revision $(2) --walk $(HANDOFF_WALK_$(1)_$(2))/chains.json \
	  --source $(HANDOFF_SCAN_SIM_$(2)) --netlist $(call handoff_netlist,$(1),$(2)) \
	  $(foreach block,$(SCAN_BLOCKS_$(1)),--block $(call handoff_name,$(block))=$(call handoff_netlist,$(block),$(2))) --out $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach stem,$(LEVELS),\
  $(eval $(call handoff_scan,$(stem),$(revision)))))

# COLLECTION
# Every file is checked before it is copied: each level's layout and GDS are the ones its sign-off run
# read, its views were written from that layout on that run's parasitics, and each partition's GDS, LEF
# and Liberty are the ones that the top's run read.
handoff_level = $(call handoff_name,$(1)),$(HANDOFF_CONFIG_$(1)_$(2)),$(HANDOFF_RUN_$(1)_$(2)),$(HANDOFF_HOME_$(1)_$(2)),$(HANDOFF_WORK)/$(2)/$(1)

define handoff_rule
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_HOME_$(TOP)_$(1))/views/list.txt $(foreach stem,$(LEVELS),$(HANDOFF_WORK)/$(1)/$(stem)/list.txt \
  $(HANDOFF_WORK)/$(1)/$(stem)/$(call handoff_name,$(stem))_scan.txt)
	python3 scripts/handoff.py assemble --revision $(1) --top $(HANDOFF_TOP) --out $(HANDOFF_OUT)/$(1) \
	  $(foreach stem,$(LEVELS),--level $(call handoff_level,$(stem),$(1)))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rule,$(revision))))

.PHONY: handoff
handoff:
	@status=0; for revision in $(REVISION); do $(MAKE) --no-print-directory handoff-$$revision || status=1; done; exit $$status

# THE TOP AS THE CHIP WILL TIME IT
# At each corner and mode, three timing sessions give every port's worst setup and hold slack under
# the top's budgets. The netlist session is the top's routed netlist on its sign-off SPEF with the
# partitions' Liberty and the constraints that sign-off read at that corner, and its table of endpoint
# slacks must match sign-off's own on every row that starts or ends at a port. The view session holds
# the top's Liberty alone, with the budgets counted from a register of the chip clocked at the
# reference arrival of clocks.tsv. The constraints session is the netlist one with the hand-off's SDC
# of the mode. Both must agree with the netlist session within 5 ps.
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_TOLERANCE := 5
HANDOFF_MATCH := 0.5

# The resets are bounded by set_max_delay -ignore_clock_latency from their ports. A timing model folds
# the clock latency into its arcs, so the view cannot carry that bound, and the resets are left out of
# the view's comparison. Their bound is given in the integration notes.
HANDOFF_BOUNDED := rst_n,presetn

# $(call handoff_session,REVISION,HAND-OFF,MODE,CORNER,SIDE,VIEW,OUT)
handoff_session = COMPARE_LEVEL=$(HANDOFF_TOP) CHECK_CORNER=$(4) COMPARE_SIDE=$(5) COMPARE_RUN=$(HANDOFF_RUN_$(TOP)_$(1)) \
  CHECK_OUT=$(7) COMPARE_VIEW=$(6) CHECK_LIBS="$(call corner_liberty,$(4))" COMPARE_MODE=$(3) \
  COMPARE_CLOCKS=$(2)/clocks.tsv COMPARE_BLOCK_LIBS="$(foreach block,$(HANDOFF_PARTITIONS),$(2)/$(call handoff_name,$(block))/$(call handoff_name,$(block))_$(4).lib)" \
  $(if $(filter netlist,$(5)),COMPARE_SDC=$(HANDOFF_WORK)/$(1)/$(TOP)/$(HANDOFF_TOP)_$(3)_$(4).sdc) \
  $(if $(filter constraints,$(5)),COMPARE_SDC=$(2)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(3).sdc) \
  $(call timer,scripts/compare_views.tcl,$(7)/$(HANDOFF_TOP)_$(3)_$(4)_$(5).log)

# $(call handoff_corner,REVISION,HAND-OFF,VIEWS,OUT,MODE,CORNER): the three sessions side by side, then
# the comparison, with % in VIEWS for the corner
define handoff_corner
sessions=; \
$(foreach side,netlist view constraints,\
  $(call handoff_session,$(1),$(2),$(5),$(6),$(side),$(subst %,$(6),$(3)),$(4)) & sessions="$$sessions $$!";) \
for session in $$sessions; do wait $$session || status=1; done; \
grep -h 'FAIL' $(4)/$(HANDOFF_TOP)_$(5)_$(6)_*.log; \
$(call parasitics_fit,$(4)/$(HANDOFF_TOP)_$(5)_$(6)_netlist.log,handoff check $(1) $(5) $(6)); \
$(call parasitics_fit,$(4)/$(HANDOFF_TOP)_$(5)_$(6)_constraints.log,handoff check $(1) $(5) $(6)); \
python3 scripts/handoff.py compare --name "handoff check $(1) $(5) $(6)" \
  --signoff $(HANDOFF_RUN_$(TOP)_$(1))/timing/$(5)/$(6)/sta.tsv --netlist $(4)/$(HANDOFF_TOP)_$(5)_$(6)_netlist.tsv \
  --netlist-ends $(4)/$(HANDOFF_TOP)_$(5)_$(6)_netlist_ends.tsv --bounded $(HANDOFF_BOUNDED) \
  --view $(4)/$(HANDOFF_TOP)_$(5)_$(6)_view.tsv --constraints $(4)/$(HANDOFF_TOP)_$(5)_$(6)_constraints.tsv \
  --tolerance $(HANDOFF_TOLERANCE) --match $(HANDOFF_MATCH) --out $(4)/$(HANDOFF_TOP)_$(5)_$(6).txt || status=1;
endef

# $(call handoff_listed,REVISION,HAND-OFF): each level's scan chain file, with the sum that the manifest gives
handoff_listed = python3 scripts/handoff.py listed --name "handoff check $(1) scan" --folder $(2) \
  $(foreach stem,$(LEVELS),$(call handoff_name,$(stem))/$(call handoff_name,$(stem))_scan.txt)

# $(call handoff_check,REVISION,HAND-OFF,VIEWS,OUT,MODES,CORNERS)
define handoff_check
@test -f $(2)/manifest.tsv || { echo "handoff check $(1): FAIL, no hand-off in $(2), run make handoff-$(1)"; exit 1; }
@rm -rf $(4) && mkdir -p $(4)
@status=0; \
$(call handoff_listed,$(1),$(2)) || status=1; \
$(foreach mode,$(5),$(foreach corner,$(6),$(call handoff_corner,$(1),$(2),$(3),$(4),$(mode),$(corner)))) \
cat $(foreach mode,$(5),$(foreach corner,$(6),$(4)/$(HANDOFF_TOP)_$(mode)_$(corner).txt)) > $(4)/table.txt; \
exit $$status
endef

define handoff_check_rule
.PHONY: handoff-check-scan-$(1)
handoff-check-scan-$(1):
	@$(call handoff_listed,$(1),$(HANDOFF_OUT)/$(1))

.PHONY: handoff-check-$(1)
handoff-check-$(1): $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call corner_liberty,$(corner)))
	$$(call handoff_check,$(1),$(HANDOFF_OUT)/$(1),$(HANDOFF_OUT)/$(1)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.lib,$(CHECKS)/handoff/$(1),$(HANDOFF_CHECK_MODES),$(HANDOFF_CHECK_CORNERS))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_check_rule,$(revision))))

.PHONY: handoff-check
handoff-check:
	@status=0; for revision in $(REVISION); do $(MAKE) --no-print-directory handoff-check-$$revision || status=1; done; exit $$status

# The check's tables summed up by port group (bus), for the records: scripts/handoff_groups.py. It reads
# the tables that make handoff-check left and judges nothing.
.PHONY: handoff-groups
handoff-groups:
	@for revision in $(REVISION); do \
	  python3 scripts/handoff_groups.py --out $(CHECKS)/handoff/$$revision/groups.txt \
	    $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(CHECKS)/handoff/$$revision/$(HANDOFF_TOP)_$(mode)_$(corner).txt)) \
	    || exit 1; \
	done

# A view of the top written from its placement, whose clocks are ideal and wires estimated, in place of
# the base's view at SS, must fail the check, and the abstract written beside it, whose layers in use
# are bloated over the whole outline, must fail the check of the reserved bands.
HANDOFF_SELFTEST := $(CHECKS)/handoff/selftest

$(HANDOFF_SELFTEST)/views/$(HANDOFF_TOP)_WC.lib: build/$(TOP)/final.def flow/write_views.tcl $(VIEW_TIMING)
	@mkdir -p $(@D)
	VIEW_SOURCE=3_place VIEW_DIR=$(CURDIR)/$(@D) $(HANDOFF_FLOW_$(TOP)_base) NUM_CORES=$(HANDOFF_THREADS) CORNERS=WC \
	  RUN_LOG_NAME_STEM=handoff_selftest run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }

.PHONY: handoff-check-selftest
handoff-check-selftest: $(HANDOFF_SELFTEST)/views/$(HANDOFF_TOP)_WC.lib $(call corner_liberty,SS)
	@if $(MAKE) --no-print-directory handoff-check-placed > $(HANDOFF_SELFTEST).log 2>&1; then \
	  echo "handoff check selftest: FAIL, the placement view passed"; exit 1; fi
	@grep -q '^handoff check base func SS: .*FAIL' $(HANDOFF_SELFTEST).log \
	  || { echo "handoff check selftest: FAIL, no failure of the comparison itself"; tail -5 $(HANDOFF_SELFTEST).log; exit 1; }
	@grep -h '^handoff check base' $(HANDOFF_SELFTEST).log
	@echo "handoff check selftest: pass, the placement view was refused"
	@if $(call handoff_bands,$(HANDOFF_SELFTEST)/views/$(HANDOFF_TOP).lef); then \
	  echo "handoff bands selftest: FAIL, the bloated abstract passed"; exit 1; fi
	@echo "handoff bands selftest: pass, the bloated abstract was refused"

.PHONY: handoff-check-placed
handoff-check-placed:
	$(call handoff_check,base,$(HANDOFF_OUT)/base,$(HANDOFF_SELFTEST)/views/$(HANDOFF_TOP)_WC.lib,$(HANDOFF_SELFTEST)/check,func,SS)

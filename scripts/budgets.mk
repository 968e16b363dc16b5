# ============================================================================
# BUDGETS FROM FLAT TIMING
# ============================================================================

BUDGETS_OUT ?= $(CHECKS)/budgets

# $(call run_of,MODULE): the run folder of a module in CHECK_RUNS, or none
run_of = $$(set -- $(CHECK_RUNS); while [ $$\# -gt 1 ]; do [ "$$1" = $(1) ] && echo $$2; shift 2; done)

# HOLD BUDGETS
# The equivalent input delay of every partition input group at FF, in each mode: flat timing of all
# levels against each partition alone on its own sign-off run and SDC. Every data input of a partition
# must fall in exactly one group. The stream and vector credit inputs come from chip pins and keep 0.
HOLD_MODES ?= func shift
HOLD_LEVELS := $(call module,$(LANE)) $(MERGE)
HOLD_GROUPS ?= prs_lane {link_credit tbl_* in_* rst_n lane_id* scan_in*} \
  prs_merge {link0_* link1_* link2_* link3_* cfg_* vec_credit rst_n scan_in*}
HOLD_CHIP_GROUPS := prs_lane:in_* prs_merge:vec_credit

# $(call hold_session,RUNS,GROUPS,SIDE,MODE,FOLDER)
hold_session = CHECK_MODE=$(4) BUDGET_SIDE=$(3) BUDGET_GROUPS='$(2)' $(call timing_env,$(1),$(5)) \
  $(call timer,scripts/hold_budgets.tcl,$(5)/$(3)_$(4).log)

# $(call hold_budgets,RUNS,GROUPS,MODES,FOLDER): the flat sessions take about 3 GB each and run as one pair,
# the partitions' sessions after them in pairs
define hold_budgets
rm -rf $(4)/hold && mkdir -p $(4)/hold; \
status=0; \
for side in flat $(HOLD_LEVELS); do \
  sessions=; \
  for mode in $(3); do \
    $(call hold_session,$(1),$(2),$${side},$${mode},$(4)/hold) & sessions="$$sessions $$!"; \
  done; \
  for session in $$sessions; do wait $$session || status=1; done; \
  for mode in $(3); do \
    grep -h '^hold budgets .*\(endpoints written\|FAIL\)' $(4)/hold/$${side}_$$mode.log \
      || { echo "hold budgets $$mode $$side: FAIL, the session ended without a result"; status=1; }; \
    $(call parasitics_fit,$(4)/hold/$${side}_$$mode.log,hold budgets $$mode $$side); \
  done; \
done; \
[ $$status -eq 0 ] || exit 1; \
python3 scripts/hold_budgets.py --folder $(4)/hold --modes $(3) --levels $(HOLD_LEVELS) \
  --chip-groups $(foreach group,$(HOLD_CHIP_GROUPS),'$(group)') --runs "$(1)" --out $(4)/hold_budgets.txt
endef

.PHONY: hold-budgets
hold-budgets: $(call corner_liberty,FF)
	@( $(call hold_budgets,$(CHECK_RUNS),$(HOLD_GROUPS),$(HOLD_MODES),$(BUDGETS_OUT)) )

# LINK WIRES
# The top's wires from each lane's link pins to the merge's and back from the merge's credit pins, on the
# top's routed netlist, parasitics and DEF with the partitions' views, at SS and, for information, at FF.
# LINK_VIEWS names the view folders, with % for the level's stem.
LINK_VIEWS ?= build/%/views
LINK_CORNERS := SS:WC FF:BC
link_view_libs = $(foreach stem,$(LANE) $(MERGE),$(subst %,$(stem),$(LINK_VIEWS))/$(call module,$(stem))_$(1).lib)

# LINK PATHS
# The same interfaces in flat timing of all levels, setup at SS and hold at FF in each mode, from which
# the top's SS session derives the span between partitions. The flat sessions run in pairs by corner and
# stop at the first pair that fails. The top's sessions run in any case, so that the wires are reported.
LINK_MODES ?= func shift

# $(call link_paths_session,RUNS,MODE,CORNER,FOLDER)
link_paths_session = CHECK_MODE=$(2) CHECK_CORNER=$(3) $(call timing_env,$(1),$(4)) \
  $(call timer,scripts/link_paths.tcl,$(4)/paths_$(2)_$(3).log)

# $(call link_wires,RUNS,FOLDER)
define link_wires
rm -rf $(2)/links && mkdir -p $(2)/links; \
status=0; \
for corner in SS FF; do \
  [ $$status -eq 0 ] || break; \
  sessions=; \
  for mode in $(LINK_MODES); do \
    $(call link_paths_session,$(1),$${mode},$${corner},$(2)/links) & sessions="$$sessions $$!"; \
  done; \
  for session in $$sessions; do wait $$session || status=1; done; \
  for mode in $(LINK_MODES); do \
    grep -h '^link paths .*\(paths written\|FAIL\)' $(2)/links/paths_$${mode}_$$corner.log \
      || { echo "link paths $$mode $$corner: FAIL, the session ended without a result"; status=1; }; \
    $(call parasitics_fit,$(2)/links/paths_$${mode}_$$corner.log,link paths $$mode $$corner); \
  done; \
done; \
sessions=; \
$(foreach pair,$(LINK_CORNERS),\
  CHECK_CORNER=$(firstword $(subst :, ,$(pair))) LINK_VIEW_LIBS="$(call link_view_libs,$(lastword $(subst :, ,$(pair))))" \
    LINK_MODES="$(LINK_MODES)" $(call timing_env,$(1),$(2)/links) \
    $(call timer,scripts/link_wires.tcl,$(2)/links/links_$(firstword $(subst :, ,$(pair))).log) & \
  sessions="$$sessions $$!";) \
for session in $$sessions; do wait $$session || status=1; done; \
for corner in SS FF; do \
  grep -h '^link wires' $(2)/links/links_$$corner.log \
    || { echo "link wires $$corner: FAIL, the session ended without a result"; status=1; }; \
  $(call parasitics_fit,$(2)/links/links_$$corner.log,link wires $$corner); \
done; \
[ $$status -eq 0 ] || exit 1; \
cat $(2)/links/links_SS.txt <(echo) $(2)/links/links_FF.txt <(echo) $(2)/links/links_span.txt > $(2)/link_wires.txt
endef

.PHONY: link-wires
link-wires: $(TIMING_LIBERTY)
	@( $(call link_wires,$(CHECK_RUNS),$(BUDGETS_OUT)) )

# BAD INPUTS
# Each report on inputs that it must refuse: the lane's run without its FF parasitics and a port group
# of the merge that names no input, for the hold budgets, the top's run without its SS parasitics, for
# the link wires, and the merge's run without its SS parasitics, which the flat link paths must refuse
# and without whose tables the top's session must not derive a span. The copies of the runs link to the
# real files. The target passes only when every one fails with its own message.
BUDGETS_SELFTEST := $(CHECKS)/budgets_selftest
# $(call runs_with,MODULE,FOLDER): CHECK_RUNS with the module's run replaced
runs_with = $(foreach index,$(shell seq 1 2 $(words $(CHECK_RUNS))),$(word $(index),$(CHECK_RUNS)) \
  $(if $(filter $(1),$(word $(index),$(CHECK_RUNS))),$(2),$(word $(shell expr $(index) + 1),$(CHECK_RUNS))))
WRONG_GROUPS := prs_lane {link_credit tbl_* in_* rst_n lane_id* scan_in*} \
  prs_merge {link0_* link1_* link2_* link3_* link4_* cfg_* vec_credit rst_n scan_in*}

.PHONY: budgets-selftest
budgets-selftest: $(TIMING_LIBERTY)
	@rm -rf $(BUDGETS_SELFTEST) && mkdir -p $(foreach part,prs_lane prs_merge prs_top,$(BUDGETS_SELFTEST)/runs/$(part)/parasitics)
	@lane=$(call run_of,prs_lane); merge=$(call run_of,prs_merge); top=$(call run_of,prs_top); \
	[ -n "$$lane" ] && [ -n "$$merge" ] && [ -n "$$top" ] || { echo "budgets selftest: FAIL, CHECK_RUNS names no lane, merge or top run"; exit 1; }; \
	ln -s $$(realpath $$lane/layout) $(BUDGETS_SELFTEST)/runs/prs_lane/layout; \
	ln -s $$(realpath $$lane/parasitics/SS.spef) $(BUDGETS_SELFTEST)/runs/prs_lane/parasitics/SS.spef; \
	ln -s $$(realpath $$merge/layout) $(BUDGETS_SELFTEST)/runs/prs_merge/layout; \
	ln -s $$(realpath $$merge/parasitics/FF.spef) $(BUDGETS_SELFTEST)/runs/prs_merge/parasitics/FF.spef; \
	ln -s $$(realpath $$top/layout) $(BUDGETS_SELFTEST)/runs/prs_top/layout; \
	ln -s $$(realpath $$top/parasitics/FF.spef) $(BUDGETS_SELFTEST)/runs/prs_top/parasitics/FF.spef
	@status=0; \
	judge() { \
	  local name=$$1 pattern=$$2 result=$$3; \
	  if [ $$result -eq 0 ]; then \
	    echo "budgets selftest: FAIL $$name passed on its bad input"; status=1; \
	  elif ! grep -q -E "$$pattern" $(BUDGETS_SELFTEST)/$$name.log; then \
	    echo "budgets selftest: FAIL $$name failed without the expected message ($$pattern)"; status=1; \
	  else \
	    echo "budgets selftest: $$name refused: $$(grep -m1 -E "$$pattern" $(BUDGETS_SELFTEST)/$$name.log)"; \
	  fi; \
	}; \
	( $(call hold_budgets,$(call runs_with,prs_lane,$(BUDGETS_SELFTEST)/runs/prs_lane),$(HOLD_GROUPS),func,$(BUDGETS_SELFTEST)/no_spef) ) \
	  > $(BUDGETS_SELFTEST)/hold-budgets-no-spef.log 2>&1; \
	judge hold-budgets-no-spef 'hold budgets func .*: FAIL, missing .*prs_lane/parasitics/FF.spef' $$?; \
	( $(call hold_budgets,$(CHECK_RUNS),$(WRONG_GROUPS),func,$(BUDGETS_SELFTEST)/group) ) \
	  > $(BUDGETS_SELFTEST)/hold-budgets-group.log 2>&1; \
	judge hold-budgets-group 'hold budgets func .*: FAIL, the port group link4_\* matches no input of prs_merge' $$?; \
	( $(call link_wires,$(call runs_with,prs_top,$(BUDGETS_SELFTEST)/runs/prs_top),$(BUDGETS_SELFTEST)/no_spef) ) \
	  > $(BUDGETS_SELFTEST)/link-wires-no-spef.log 2>&1; \
	judge link-wires-no-spef 'link wires SS: FAIL, missing .*prs_top/parasitics/SS.spef' $$?; \
	( $(call link_wires,$(call runs_with,prs_merge,$(BUDGETS_SELFTEST)/runs/prs_merge),$(BUDGETS_SELFTEST)/no_merge_spef) ) \
	  > $(BUDGETS_SELFTEST)/link-paths-no-spef.log 2>&1; \
	result=$$?; \
	judge link-paths-no-spef 'link paths func SS: FAIL, missing .*prs_merge/parasitics/SS.spef' $$result; \
	judge link-paths-no-spef 'link wires SS: FAIL, missing .*/paths_func_SS.tsv' $$result; \
	exit $$status

# ============================================================================
# PROJECT CHECKS
# ============================================================================

include tools/sim.mk

# The derivative's results stand in a folder of their own, beside the four-level design's.
CHECKS := build/checks$(VARIANT)
SRAM_MODELS := $(sort $(wildcard models/*.sv))

# Every simulation of the RTL takes the top's defines, such as the derivative's tree depth.
RTL_DEFINES = $(addprefix +define+,$(DEFINES_$(TOP)))

# NETLISTS BY DEPTH
# The derivative instantiates the four-level merge's hard block, which holds only while the merge
# synthesized with the derivative's define is the four-level netlist, byte for byte. The four-level
# netlists must also be those that release 1.2 signed off (run R3), whose sums stand here.
DEPTH_CHECKS = build/checks/depth
R3_NETLISTS = prs_lane 05a81f2db86c64cc0f633dbf971f2567a287bac46446eff824f766df0324674c \
  prs_merge 791bf4f08c9ed133fca308140924d37094431590ae400fc44b95f2ee1fc9747c \
  prs_top bf773ca1f1a0077d440d6b2aa167646d52957be5800ceafd9b5d93717490fc2c

# $(call depth_netlist,LEVEL,FOLDER): the level synthesized at five levels into FOLDER
depth_netlist = mkdir -p $(2) && SYNTH_DEFINES='PRS_TREE_LEVELS=5' \
  $(call synthesize,$(1),$(2),constraints/$(1).sdc,$(BLACKBOXES_$(1)),$(RTL_$(1)))

.PHONY: depth-netlists depth-netlists-selftest
depth-netlists: build/prs_lane/synth.v build/prs_merge/synth.v build/prs_top/synth.v
	@$(call depth_netlist,prs_merge,$(DEPTH_CHECKS)/prs_merge5)
	@status=0; \
	set -- $(R3_NETLISTS); while [ $$# -gt 1 ]; do \
	  if [ "$$(sha256sum < build/$$1/synth.v | cut -d' ' -f1)" = $$2 ]; then echo "depth netlists: $$1 at four levels is R3's"; \
	  else echo "depth netlists: FAIL, $$1 at four levels is not R3's netlist"; status=1; fi; shift 2; done; \
	if cmp -s build/prs_merge/synth.v $(DEPTH_CHECKS)/prs_merge5/synth.v; then \
	  echo "depth netlists: prs_merge at five levels is the four-level netlist"; \
	else echo "depth netlists: FAIL, prs_merge at five levels differs from the four-level netlist"; status=1; fi; \
	exit $$status

# The lane, whose tree grows with the depth, must be refused by the same comparison.
depth-netlists-selftest: build/prs_lane/synth.v
	@$(call depth_netlist,prs_lane,$(DEPTH_CHECKS)/prs_lane5)
	@if cmp -s build/prs_lane/synth.v $(DEPTH_CHECKS)/prs_lane5/synth.v; then \
	  echo "depth netlists selftest: FAIL, the lane at five levels passed as the four-level netlist"; exit 1; fi
	@echo "depth netlists selftest: pass, the lane at five levels differs from the four-level netlist"

# SCAN SHIFT
# Each level's netlist is written from its latest stage database, and its chains are walked and then
# shifted in simulation. The top's chains run through the lanes and the merge, so its run walks and
# simulates their netlists too.
# The top's routed database is that of its final variant (build/prs_top/final). SCAN_DB_STEM names
# another database of a level, such as the ECO revision's (eco/revision.mk).
SCAN_STAGES := 6_final 5_route 4_cts 3_place
scan_stage = $(or $(SCAN_DB_$(1)),$(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),build/$(1)/final/results/asap7/$(1)/base/$(stage).odb)) \
  $(wildcard $(foreach stage,$(SCAN_STAGES),build/$(1)/results/asap7/$(1)/base/$(stage).odb)) \
  build/$(1)/results/asap7/$(1)/base/3_place.odb))
SCAN_BLOCKS_$(TOP) := $(LANE) $(MERGE)

# $(call scan_walk,STEM,NETLIST,FOLDER,BLOCK FOLDERS): the walk names modules, and takes the chains from the
# module's own configuration, which a derivative's includes
scan_walk = python3 scripts/scan_chains.py --level $(call module,$(1)) --netlist $(2) --config flow/$(call module,$(1))/config.mk \
  --cells $(KIT_VERILOG) --models $(SRAM_MODELS) $(foreach block,$(4),--block $(call module,$(notdir $(block)))=$(block)) --out $(3)

define scan_rules
$(CHECKS)/scan/$(1)/netlist.v: $(call scan_stage,$(1)) scripts/write_stage_netlist.tcl
	@mkdir -p $$(@D)
	@STAGE_ODB=$$< STAGE_NETLIST=$$@ $$(call check_pnr,scripts/write_stage_netlist.tcl,$$(@D)/netlist.log) \
	  || { tail -20 $$(@D)/netlist.log; exit 1; }
	@echo "scan netlist: $(1) from $$<"

.PHONY: scan-sim-$(1)
scan-sim-$(1): $(CHECKS)/scan/$(1)/netlist.v $(foreach block,$(SCAN_BLOCKS_$(1)),$(CHECKS)/scan/$(block)/netlist.v)
	@rm -rf $(CHECKS)/scan/$(1)/walk
	@status=0; \
	$(foreach block,$(SCAN_BLOCKS_$(1)),$(call scan_walk,$(block),$(CHECKS)/scan/$(block)/netlist.v,$(CHECKS)/scan/$(1)/walk/$(block)) \
	  || status=1;) \
	$(call scan_walk,$(1),$(CHECKS)/scan/$(1)/netlist.v,$(CHECKS)/scan/$(1)/walk/$(1),$(foreach block,$(SCAN_BLOCKS_$(1)),$(CHECKS)/scan/$(1)/walk/$(block))) \
	  || status=1; \
	test -f $(CHECKS)/scan/$(1)/walk/$(1)/shift_tb.sv || exit 1; \
	$$(call simulate_gates,shift_tb,$(CHECKS)/scan/$(1)/shift.log,$(CHECKS)/scan/$(1)/walk/$(1)/cell_aliases.v $(SRAM_MODELS) \
	  $(foreach block,$(SCAN_BLOCKS_$(1)),$(CHECKS)/scan/$(block)/netlist.v) $(CHECKS)/scan/$(1)/netlist.v \
	  $(CHECKS)/scan/$(1)/walk/$(1)/shift_tb.sv) || status=1; \
	grep -E '^(scan shift|FATAL|ERROR|.*error:)' $(CHECKS)/scan/$(1)/shift.log; \
	exit $$$$status
endef
# A loop over the levels names its variable stem, because a variable named level would stand for the
# Makefile's $(call level) inside it, and so for $(call module).
$(foreach stem,$(LEVELS),$(eval $(call scan_rules,$(stem))))

.PHONY: scan-sim
scan-sim: $(foreach stem,$(LEVELS),scan-sim-$(stem))

# A lane netlist with two links of chain 0 exchanged, which scan-sim-swapped must fail.
$(CHECKS)/scan/swapped/netlist.v: $(CHECKS)/scan/$(LANE)/netlist.v tests/cases/swap_scan_links.py
	@mkdir -p $(@D)
	$(call scan_walk,$(LANE),$<,$(@D)/original)
	python3 tests/cases/swap_scan_links.py $< $(@D)/original/chains.json $(call module,$(LANE)) 0 $@

.PHONY: scan-sim-swapped
scan-sim-swapped: $(CHECKS)/scan/swapped/netlist.v
	@status=0; \
	$(call scan_walk,$(LANE),$<,$(CHECKS)/scan/swapped/walk) || status=1; \
	$(call simulate_gates,shift_tb,$(CHECKS)/scan/swapped/shift.log,$(CHECKS)/scan/swapped/walk/cell_aliases.v $(SRAM_MODELS) \
	  $< $(CHECKS)/scan/swapped/walk/shift_tb.sv) || status=1; \
	grep -E '^(scan shift|FATAL|ERROR|.*error:)' $(CHECKS)/scan/swapped/shift.log; \
	exit $$status

# UNKNOWN OUTPUTS
# The top's RTL from power-up, with both resets held for their minimum time. XCHECK_ARGS passes plusargs,
# such as +reset_ns=2 for a reset that ends too early.
XCHECK_ARGS ?=

.PHONY: xcheck
xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@$(call simulate,xcheck_tb,$(CHECKS)/xcheck/xcheck.log,$(addprefix -v ,$(KIT_MODELS)) $(RTL_DEFINES) \
	  $(SRAM_MODELS) $(RTL_$(TOP)) tests/cases/xcheck_tb.sv,$(XCHECK_ARGS)); status=$$?; \
	grep -E '^(xcheck|FATAL|ERROR|.*error:)' $(CHECKS)/xcheck/xcheck.log; exit $$status

# TIMING SESSIONS
# Flat timing and the clock report read what a whole signoff run of each level leaves: its final netlist
# and its parasitics at SS and FF. CHECK_RUNS can name other folders of the same layout. The timing
# scripts know the levels by module, so each run folder follows its module's name. The list is expanded
# here once, since the Makefile's own loops over a variable named level would change $(call module).
LEVEL_RUNS := $(foreach stem,$(LEVELS),$(call module,$(stem)) build/signoff/$(stem))
CHECK_RUNS ?= $(LEVEL_RUNS)
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBERTY := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64,$(KIT_LIBERTY)/$(macro).lib)

# The kit's clock gate has a falling arc whose condition, once scan_en is held at 1, also blocks the rising
# edge in OpenSTA. A run-time copy of the sequential Liberty drops that condition, so that mode shift times
# the gated registers.
$(CHECKS)/liberty/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@! grep -A1 'timing_type : combinational_fall;' $@ | grep -q 'when : "(ENA) + (!ENA \* SE)"'

corner_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,\
  $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[12]*.lib.gz))) \
  $(foreach vt,R L SL,$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(SRAM_LIBERTY)
TIMING_LIBERTY := $(call corner_liberty,SS) $(call corner_liberty,FF)
timing_env = CHECK_RUNS="$(1)" CHECK_OUT=$(2) CHECK_LIBS_SS="$(call corner_liberty,SS)" \
  CHECK_LIBS_FF="$(call corner_liberty,FF)"

# A SPEF whose names the timer cannot find leaves those wires out, which only makes timing look better.
# $(call parasitics_fit,LOG,NAME): fails the recipe's status on any such line.
parasitics_fit = lost=$$(grep -c '\.spef line [0-9]*, .*not found' $(1)); \
  if [ "$$lost" -gt 0 ]; then echo "$(2): FAIL, $$lost names of the parasitics are not in the netlist ($(1))"; status=1; fi

# FLAT TIMING
# Each mode and corner is a session of its own, two at a time: setup at SS and hold at FF.
# $(call flat_timing,RUNS,FOLDER,IDEAL)
define flat_timing
@mkdir -p $(2)
@status=0; sessions=; \
for mode in func shift; do \
  for corner in SS FF; do \
    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_IDEAL_CLOCKS=$(3) $(call timing_env,$(1),$(2)) \
      $(call timer,scripts/flat_timing.tcl,$(2)/$${mode}_$$corner.log) & \
    sessions="$$sessions $$!"; \
  done; \
  for session in $$sessions; do wait $$session || status=1; done; \
  sessions=; \
  grep -h '^flat timing' $(2)/$${mode}_SS.log $(2)/$${mode}_FF.log; \
  for corner in SS FF; do $(call parasitics_fit,$(2)/$${mode}_$$corner.log,flat timing $$mode $$corner); done; \
done; \
exit $$status
endef

.PHONY: flat-timing
flat-timing: $(TIMING_LIBERTY)
	$(call flat_timing,$(CHECK_RUNS),$(CHECKS)/flat,0)

# The lane's run with the parasitics of one net between two cells taken out, which flat timing must refuse
# among the drivers that have no wire by nature. It needs the lane's sign-off run, which CI does not make,
# so it stands apart from checks-selftest.
LANE_RUN = $(word 2,$(CHECK_RUNS))
LOST_NET_RUN := $(CHECKS)/lost_net/$(LANE)

$(LOST_NET_RUN)/parasitics/SS.spef: $(LANE_RUN)/parasitics/SS.spef $(LANE_RUN)/parasitics/FF.spef tests/cases/drop_spef_net.py
	python3 tests/cases/drop_spef_net.py $(LANE_RUN) $(LOST_NET_RUN) SS FF

.PHONY: flat-timing-lost-net
flat-timing-lost-net: $(TIMING_LIBERTY) $(LOST_NET_RUN)/parasitics/SS.spef
	$(call flat_timing,$(call module,$(LANE)) $(LOST_NET_RUN) $(wordlist 3,$(words $(CHECK_RUNS)),$(CHECK_RUNS)),$(CHECKS)/lost_net/flat,0)

.PHONY: flat-timing-selftest
flat-timing-selftest:
	@mkdir -p $(CHECKS)/lost_net
	@if $(MAKE) --no-print-directory flat-timing-lost-net > $(CHECKS)/lost_net/selftest.log 2>&1; then \
	  echo "flat timing selftest: FAIL, the run without one net's parasitics passed"; exit 1; fi
	@grep -q '^flat timing .*: FAIL, [0-9]* drivers with loads have no net' $(CHECKS)/lost_net/selftest.log \
	  || { echo "flat timing selftest: FAIL, no failure of the check itself"; tail -5 $(CHECKS)/lost_net/selftest.log; exit 1; }
	@grep -h '^drop net\|^flat timing' $(CHECKS)/lost_net/selftest.log
	@echo "flat timing selftest: pass, the lost net was refused"

# Stand-ins for the routed runs, from each level's latest stage: its netlist and wire estimates from the
# placement. They test the script before routing; their clocks are ideal.
define standin_rules
$(CHECKS)/standin/$(1)/layout/final.v: $(call scan_stage,$(1)) scripts/estimate_stage.tcl
	@mkdir -p $$(@D) $(CHECKS)/standin/$(1)/parasitics
	@STAGE_ODB=$$< STAGE_OUT=$(CHECKS)/standin/$(1) STAGE_LIBS="$(call corner_liberty,SS)" \
	  $$(call check_pnr,scripts/estimate_stage.tcl,$(CHECKS)/standin/$(1)/estimate.log) \
	  || { tail -20 $(CHECKS)/standin/$(1)/estimate.log; exit 1; }
	@echo "stand-in: $(1) from $$<"
endef
$(foreach stem,$(LEVELS),$(eval $(call standin_rules,$(stem))))
STANDIN_RUNS := $(foreach stem,$(LEVELS),$(call module,$(stem)) $(CHECKS)/standin/$(stem))

.PHONY: flat-timing-standin
flat-timing-standin: $(TIMING_LIBERTY) $(foreach stem,$(LEVELS),$(CHECKS)/standin/$(stem)/layout/final.v)
	$(call flat_timing,$(STANDIN_RUNS),$(CHECKS)/standin/flat,1)

# CLOCK REPORT
# Insertion delay and skew of each level alone, and of the top with its partitions flat.
# The five-level top's span limits between partitions at SS and FF, derived from its link paths in run
# DV2 (Elblag-PRS specification, Five-level derivative); the four-level top keeps the clock report's 50 ps.
CLOCK_SPAN_LIMITS_prs_top5 = SS 40 FF 10
CLOCK_SPAN_prs_top5 = CLOCK_SPAN_LIMIT='$(CLOCK_SPAN_LIMITS_prs_top5)'

# $(call clock_report,RUNS,FOLDER)
define clock_report
@mkdir -p $(2)
@status=0; sessions=; \
for level in $(foreach stem,$(LEVELS),$(call module,$(stem))); do \
  for corner in SS FF; do \
    CLOCK_LEVEL=$$level CHECK_CORNER=$$corner $(CLOCK_SPAN_$(TOP)) $(call timing_env,$(1),$(2)) \
      $(call timer,scripts/clock_report.tcl,$(2)/clock_$${level}_$$corner.log) & \
    sessions="$$sessions $$!"; \
  done; \
  for session in $$sessions; do wait $$session || status=1; done; \
  sessions=; \
  grep -h '^clock report' $(2)/clock_$${level}_SS.log $(2)/clock_$${level}_FF.log; \
  for corner in SS FF; do $(call parasitics_fit,$(2)/clock_$${level}_$$corner.log,clock report $$level $$corner); done; \
done; \
exit $$status
endef

.PHONY: clock-report clock-report-standin
clock-report: $(TIMING_LIBERTY)
	$(call clock_report,$(CHECK_RUNS),$(CHECKS)/clocks)

clock-report-standin: $(TIMING_LIBERTY) $(foreach stem,$(LEVELS),$(CHECKS)/standin/$(stem)/layout/final.v)
	$(call clock_report,$(STANDIN_RUNS),$(CHECKS)/standin/clocks)

# BENCH AT SIX TREE LEVELS
# The specification allows 4 to 6 tree levels, and the sign-off configurations build 4 and 5. The bench's
# reset tests run at 6 as well, with clk at 250 MHz, where the minimum core reset of 16 clk cycles binds
# and the lane's loop checks look back 16 cycles. Each test must end without an error and print BENCH PASS.
DEPTH6_TESTS := core_reset both_resets
DEPTH6 := build/checks/depth6

.PHONY: bench-depth6
bench-depth6:
	@mkdir -p $(DEPTH6)
	@status=0; for test in $(DEPTH6_TESTS); do \
	  if $(call simulate,prs_tb,$(DEPTH6)/$$test.log,$(addprefix -v ,$(KIT_MODELS)) +define+PRS_TREE_LEVELS=6 \
	    $(SRAM_MODELS) $(RTL_prs_top) $(BENCH_FILES),+test=$$test +period_ns=4) && \
	  grep -q '^BENCH PASS$$' $(DEPTH6)/$$test.log; then echo "bench at six levels: $$test passes"; \
	  else echo "bench at six levels: FAIL, $$test ($(DEPTH6)/$$test.log)"; \
	    grep -m4 -E '^(ERROR|FATAL|BENCH)|Scope:' $(DEPTH6)/$$test.log; status=1; fi; \
	done; exit $$status

# SRAM POWER
# Every SRAM of the lane's layout against its budget, from the power table of the lane's run, then each
# SRAM at line rate from the views' energy, checked against lane 0's accesses in the bench's workload test.
BENCH_FILES := tb/prs_model_pkg.sv tb/prs_bench_pkg.sv tb/prs_model_test_pkg.sv tb/prs_tb.sv
SRAM_ACCESSES := $(CHECKS)/sram_accesses/workload.log
SRAM_POWER_LIBERTY ?= $(SRAM_LIBERTY)
SRAM_ACCESS_LOG ?= $(SRAM_ACCESSES)
# The lane's tree depth from its define. The four-level design has no such define and passes none.
SRAM_TREE_LEVELS = $(addprefix --tree-levels ,$(patsubst PRS_TREE_LEVELS=%,%,$(filter PRS_TREE_LEVELS=%,$(DEFINES_$(LANE)))))

$(SRAM_ACCESSES): $(RTL_$(TOP)) $(SRAM_MODELS) $(BENCH_FILES) tests/cases/sram_accesses/sram_accesses.sv
	@mkdir -p $(@D)
	@$(call simulate,prs_tb --top sram_accesses,$@.run,$(addprefix -v ,$(KIT_MODELS)) $(RTL_DEFINES) $(SRAM_MODELS) $(RTL_$(TOP)) \
	  $(BENCH_FILES) tests/cases/sram_accesses/sram_accesses.sv,+test=workload +period_ns=0.8333)
	@grep -q '^BENCH PASS$$' $@.run || { echo "sram accesses: FAIL, the workload test did not pass ($@.run)"; exit 1; }
	@mv $@.run $@

.PHONY: sram-power
sram-power: $(SRAM_ACCESSES)
	@python3 scripts/sram_power.py --runs "$(CHECK_RUNS)" $(SRAM_TREE_LEVELS) --liberty $(SRAM_POWER_LIBERTY) \
	  --accesses $(SRAM_ACCESS_LOG) --out $(CHECKS)/sram_power.txt

# POWER WINDOW
# Every sign-off configuration of the depth counts power and drop over the parse window of the counted
# workload run, in which the lanes start a transition in nearly every cycle: make power-window writes
# [power] from_ns and to_ns into each, and make power-window-check fails where one differs from the run.
# The ECO revision's configurations take the base's window, since neither ECO moves a transition. The
# merge's configurations are the four-level design's at both depths, as its bench is.
POWER_WINDOW_CONFIGS = $(foreach stem,$(LANE) $(TOP) $(if $(VARIANT),,$(MERGE)),signoff/$(stem).toml signoff/$(stem)_eco.toml)

.PHONY: power-window power-window-check
power-window: $(SRAM_ACCESSES)
	python3 scripts/power_window.py --write --accesses $(SRAM_ACCESSES) $(SRAM_TREE_LEVELS) $(POWER_WINDOW_CONFIGS)

power-window-check: $(SRAM_ACCESSES)
	@python3 scripts/power_window.py --accesses $(SRAM_ACCESSES) $(SRAM_TREE_LEVELS) $(POWER_WINDOW_CONFIGS)

# The derivative's, from the four-level build.
.PHONY: power-window-check-5
power-window-check-5:
	@$(MAKE) --no-print-directory power-window-check VARIANT=5

# TOP DROP WITH SPREAD PARTITIONS
# The top's static drop at its sign-off power with each partition's current spread over the partition's
# own supply straps, where its grid meets the top's, against the top's 1.5% (scripts/top_drop.py). Sign-off
# feeds each partition in at one node at its centre; TOP_DROP_MODE=point does so too and gives sign-off's
# figure again. It reads the top's and the partitions' runs in CHECK_RUNS. For a trial of the grid on a
# floorplan, scripts/def_to_odb.tcl writes the floorplan's DEF as RUN/layout/final.odb beside a copy of a
# sign-off run's power/instances.tsv.
TOP_DROP_MODE ?= spread
TOP_DROP_OUT ?= $(CHECKS)/top_drop

.PHONY: top-drop
top-drop:
	python3 scripts/top_drop.py --run $(call run_of,prs_top) --config signoff/$(TOP).toml \
	  --partition prs_lane=$(call run_of,prs_lane) --partition prs_merge=$(call run_of,prs_merge) \
	  --set-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --mode $(TOP_DROP_MODE) --limit 1.5 --out $(TOP_DROP_OUT)

# POWER AT LINE RATE
# The block at line rate from the levels' sign-off runs, whose power counts the parse window.
.PHONY: line-rate-power
line-rate-power: $(SRAM_ACCESSES)
	@python3 scripts/sram_power.py --runs "$(CHECK_RUNS)" $(SRAM_TREE_LEVELS) --window-runs "$(CHECK_RUNS)" \
	  --liberty $(SRAM_POWER_LIBERTY) --accesses $(SRAM_ACCESS_LOG) --out $(CHECKS)/line_rate_power.txt

# PORT SURVEY
# Each port of each level's routed layout on the parasitics of its run in CHECK_RUNS: the cells that the
# layout added at the port, the wire to the first cell, the capacitance that the view shows, the slew at
# SS, hold at FF and setup at SS. A session a corner, in the level's own flow configuration. SURVEY_BUILD
# can name another build folder, whose partitions' views then time the top.
SURVEY_OUT ?= $(CHECKS)/ports
SURVEY_BUILD ?= build
SURVEY_LEVELS ?= $(LEVELS)
SURVEY_CONFIG_$(LANE) := flow/$(LANE)/config.mk
SURVEY_CONFIG_$(MERGE) := flow/$(MERGE)/config.mk
SURVEY_CONFIG_$(TOP) := flow/$(TOP)/final/config.mk
SURVEY_ARGS_$(TOP) = BLOCK_VIEWS="$(foreach block,$(LANE) $(MERGE),$(abspath $(SURVEY_BUILD)/$(block)/views))"
survey_odb = $(abspath $(SURVEY_BUILD)/$(or $(HOLD_LAYOUT_$(1)),$(1))/results/asap7/$(1)/base/6_final.odb)

# $(call port_survey,STEM): the session writes its table under the module's name
define port_survey
run=$$(set -- $(CHECK_RUNS); while [ $$# -gt 1 ]; do [ "$$1" = $(call module,$(1)) ] && echo $$2; shift 2; done); \
for pair in FF:BC SS:WC; do \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SURVEY_CONFIG_$(1)) $(FLOW_TOOL_ARGS) \
    NUM_CORES=$(CHECK_THREADS) CORNERS=$${pair#*:} $(SURVEY_ARGS_$(1)) SURVEY_CORNER=$${pair%:*} \
    SURVEY_ODB=$(call survey_odb,$(1)) SURVEY_RUN=$$(realpath -m $${run:-none}) SURVEY_OUT=$(CURDIR)/$(SURVEY_OUT) run RUN_SCRIPT=$(CURDIR)/scripts/port_survey.tcl \
    > $(SURVEY_OUT)/$(1)_$${pair%:*}.log 2>&1 || status=1; \
  grep -h '^port survey' $(SURVEY_OUT)/$(1)_$${pair%:*}.log || { echo "port survey: $(1): FAIL, no result"; status=1; }; \
done; \
python3 scripts/port_survey.py --level $(1) --fast $(SURVEY_OUT)/$(call module,$(1))_FF.tsv --slow $(SURVEY_OUT)/$(call module,$(1))_SS.tsv \
  --out $(SURVEY_OUT)/$(1).txt || status=1;
endef

.PHONY: port-survey
port-survey:
	@mkdir -p $(SURVEY_OUT)
	@rm -f $(SURVEY_OUT)/*.tsv
	@status=0; \
	$(foreach stem,$(SURVEY_LEVELS),$(call port_survey,$(stem))) \
	exit $$status

# HOLD BUFFERS
# Cells added since synthesis at the placement, tree and final stage of every level, by kind, with the
# repair buffers split by the endpoint that they serve, setup repair and port buffers by kind, and every
# added cell that serves no timing path, which fails the target. HOLD_BUILD can name another build folder.
HOLD_BUILD ?= build
HOLD_LAYOUT_$(TOP) := $(TOP)/final
HOLD_BLOCKS_$(TOP) := $(foreach block,$(LANE) $(MERGE),--block $(HOLD_BUILD)/$(block)/synth.v)
hold_stages = $(foreach stage,place cts final,--stage $(stage)=$(HOLD_BUILD)/$(1)/$(stage).def)

.PHONY: hold-buffers
hold-buffers:
	@status=0; \
	$(foreach stem,$(LEVELS),python3 scripts/hold_buffers.py --level $(call module,$(stem)) --synth $(HOLD_BUILD)/$(stem)/synth.v \
	  $(call hold_stages,$(or $(HOLD_LAYOUT_$(stem)),$(stem))) $(HOLD_BLOCKS_$(stem)) --cells $(KIT_VERILOG) \
	  --models $(SRAM_MODELS) --out $(CHECKS)/hold_buffers/$(stem).txt || status=1;) \
	exit $$status

# CELL CASES
# The top's APB decode gates on the hold path of apb_paddr[2], each wired as there and timed at SS from
# the port of the path, at the gate's input slew and load on that path in sign-off (record Hand-off timing
# model): from the kit's tables by hand, by OpenSTA, by the place-and-route tool with the view sessions'
# timer settings, and by OpenSTA on the timing model that the tool writes of the case. Every earliest and
# latest delay must lie within CELL_TOLERANCE of the tables'.
# A case is its netlist's top, the gate's cell, the port, the gate's pins on the port's signal, the edge
# in and out, the slew (ps) and the load (fF). Its netlist is tests/cases/cell_model/CASE.v.
CELL_CASES := oa331 ao221
CELL_TOLERANCE := 0.5
CELL_LIBERTY = $(call corner_liberty,SS)
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_oa331 := oa331_case OA331x1_ASAP7_75t_R paddr B2 rise rise 89.61 0.92
CELL_ao221 := ao221_case AO221x2_ASAP7_75t_SL shared A1,B1 rise rise 32.12 2.71
cell_field = $(word $(2),$(CELL_$(1)))

# $(call cell_env,CASE,SIDE)
cell_env = CELL_CASE=$(1) CELL_SIDE=$(2) CELL_TOP=$(call cell_field,$(1),1) \
  CELL_NETLIST=tests/cases/cell_model/$(1).v CELL_FROM=$(call cell_field,$(1),3) CELL_TO=y \
  CELL_EDGE=$(call cell_field,$(1),5) CELL_OUT_EDGE=$(call cell_field,$(1),6) CELL_SLEW=$(call cell_field,$(1),7) \
  CELL_LOAD=$(call cell_field,$(1),8) CELL_LIBS="$(CELL_LIBERTY)" CELL_LEFS="$(CELL_LEFS)" CELL_OUT=$(CHECKS)/cell_model/$(1)

define cell_case
.PHONY: cell-model-$(1)
cell-model-$(1): $(CELL_LIBERTY)
	@rm -rf $(CHECKS)/cell_model/$(1) && mkdir -p $(CHECKS)/cell_model/$(1)
	@status=0; \
	python3 scripts/cell_model.py liberty --case $(1) --libs $(CELL_LIBERTY) --cell $(call cell_field,$(1),2) \
	  --pins $(call cell_field,$(1),4) --edge $(call cell_field,$(1),5) --out-edge $(call cell_field,$(1),6) \
	  --slew $(call cell_field,$(1),7) --load $(call cell_field,$(1),8) --out $(CHECKS)/cell_model/$(1) || status=1; \
	$(call cell_env,$(1),sta) $(call timer,scripts/cell_timing.tcl,$(CHECKS)/cell_model/$(1)/sta.log) || status=1; \
	$(call cell_env,$(1),router) $(call check_pnr,tools/cell_model.tcl,$(CHECKS)/cell_model/$(1)/router.log) || status=1; \
	$(call cell_env,$(1),model) CELL_MODEL=$(CHECKS)/cell_model/$(1)/model.lib \
	  $(call timer,scripts/cell_timing.tcl,$(CHECKS)/cell_model/$(1)/model.log) || status=1; \
	grep -h '^cell case' $(CHECKS)/cell_model/$(1)/*.log; \
	python3 scripts/cell_model.py compare --case $(1) --out $(CHECKS)/cell_model/$(1) --tolerance $(CELL_TOLERANCE) \
	  || status=1; \
	exit $$$$status
endef
$(foreach case,$(CELL_CASES),$(eval $(call cell_case,$(case))))

.PHONY: cell-model
cell-model:
	@status=0; for case in $(CELL_CASES); do $(MAKE) --no-print-directory cell-model-$$case || status=1; done; exit $$status

# BAD INPUTS
# Each check on an input that it must refuse: a lane netlist with two chain links exchanged, a reset that
# ends before either synchronizer sees it, RTL whose APB ready register has lost its reset, run folders
# that are empty, an SRAM power table with a missing row and one over budget, an SRAM view without
# leakage, an access count that lacks an SRAM, the cell cases timed by the place-and-route tool with its
# default timer settings, and a layout with added cells that serve no path. The target passes only when
# every one of them fails.
XCHECK_MUTANT := $(CHECKS)/xcheck/mutant
EMPTY_RUNS := prs_lane $(CHECKS)/empty prs_merge $(CHECKS)/empty prs_top $(CHECKS)/empty

.PHONY: xcheck-mutant
xcheck-mutant:
	@rm -rf $(XCHECK_MUTANT) && mkdir -p $(XCHECK_MUTANT)
	@sed "s/^\( *\)apb_pready <= 1'b0;/\1\/\/ no reset/" rtl/top/prs_top_apb.sv > $(XCHECK_MUTANT)/prs_top_apb.sv
	@! cmp -s rtl/top/prs_top_apb.sv $(XCHECK_MUTANT)/prs_top_apb.sv || { echo "xcheck mutant: the reset was not found"; exit 2; }
	@$(call simulate,xcheck_tb,$(XCHECK_MUTANT)/xcheck.log,$(addprefix -v ,$(KIT_MODELS)) $(RTL_DEFINES) \
	  $(SRAM_MODELS) $(filter-out rtl/top/prs_top_apb.sv,$(RTL_$(TOP))) $(XCHECK_MUTANT)/prs_top_apb.sv \
	  tests/cases/xcheck_tb.sv,); status=$$?; \
	grep -E '^(xcheck|FATAL|ERROR|.*error:)' $(XCHECK_MUTANT)/xcheck.log; exit $$status

.PHONY: checks-selftest
checks-selftest: $(TIMING_LIBERTY) $(SRAM_ACCESSES)
	@mkdir -p $(CHECKS)/selftest $(CHECKS)/empty
	@status=0; \
	refused() { \
	  local name=$$1 pattern=$$2; shift 2; \
	  if "$$@" > $(CHECKS)/selftest/$$name.log 2>&1; then \
	    echo "selftest: FAIL $$name passed on its bad input"; status=1; \
	  elif ! grep -q -E "$$pattern" $(CHECKS)/selftest/$$name.log; then \
	    echo "selftest: FAIL $$name failed without the expected message ($$pattern)"; status=1; \
	  else \
	    echo "selftest: $$name refused: $$(grep -m1 -E "$$pattern" $(CHECKS)/selftest/$$name.log)"; \
	  fi; \
	}; \
	checks="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))"; \
	refused scan-sim-swapped 'the chain shows a delay' $$checks scan-sim-swapped; \
	refused xcheck-short-reset 'xcheck: FAIL' $$checks xcheck XCHECK_ARGS=+reset_ns=2; \
	refused xcheck-mutant 'xcheck: FAIL, a control output was unknown' $$checks xcheck-mutant; \
	refused flat-timing-missing 'missing .*final.v' $$checks flat-timing CHECK_RUNS="$(EMPTY_RUNS)"; \
	refused clock-report-missing 'missing .*SS.spef' $$checks clock-report CHECK_RUNS="$(EMPTY_RUNS)"; \
	refused sram-power-over 'over its budget' $$checks sram-power CHECK_RUNS="prs_lane tests/cases/sram_power/over/prs_lane"; \
	refused sram-power-liberty 'no cell_leakage_power' $$checks sram-power \
	  CHECK_RUNS="prs_lane tests/cases/sram_power/within/prs_lane" \
	  SRAM_POWER_LIBERTY="tests/cases/sram_power/no_leakage.lib $(filter-out %/fakeregfile_64x64.lib,$(SRAM_LIBERTY))"; \
	refused sram-power-accesses 'not a passing workload run' $$checks sram-power \
	  CHECK_RUNS="prs_lane tests/cases/sram_power/within/prs_lane" SRAM_ACCESS_LOG=tests/cases/sram_power/accesses_short.log; \
	refused power-window-moved 'the counted run.s parse window is' python3 scripts/power_window.py \
	  --accesses $(SRAM_ACCESSES) $(SRAM_TREE_LEVELS) tests/cases/power_window/moved.toml; \
	refused top-drop-missing 'top drop: FAIL, missing' $$checks top-drop CHECK_RUNS="$(EMPTY_RUNS)"; \
	refused cell-model-default 'cell case .*: FAIL' $$checks cell-model VIEW_TIMING_TCL=; \
	refused hold-buffers-no-path 'serve no path' python3 scripts/hold_buffers.py --level prs_lane \
	  --synth tests/cases/hold_buffers/no_path/synth.v --stage final=tests/cases/hold_buffers/no_path/final.def \
	  --cells $(KIT_VERILOG) --models $(SRAM_MODELS) --out $(CHECKS)/selftest/hold_buffers_no_path.txt; \
	exit $$status

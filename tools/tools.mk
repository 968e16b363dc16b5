# TOOLS
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(EQUIV_EXE) --version)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,FILES)
synthesize = NUM_CORES=$(NUM_CORES) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
# The flow's own DONT_USE_CELLS is set by the platform after the design's configuration, so it goes on
# the command line. DFFHQx4 has no scan twin. The tree builder's own options bound the skew of every tree
# to 30 ps and build the latencies set on SRAM clock pins into the tree as skew. The hook before global
# routing keeps that stage's hold repair to the ends that miss the margin (route_hold.tcl).
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*' \
  PNR_SETTINGS_TCL=$(CURDIR)/tools/pnr_settings.tcl PNR_PROCS_TCL=$(CURDIR)/tools/pnr_procs.tcl \
  CTS_TOOL_ARGS='-max_skew 30 -latency_as_skew' PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_hold.tcl

# $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with its inputs in in/. With scan_en held at 0 the scan flops act as plain flops; the scan
# outputs are off both designs. Only exit 0 passes.
EQUIV_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# $(call equivalence,TOP,FOLDER,NETLIST,STAGES,FILES)
define equivalence
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH_EXE) ref --top $(1) -o $(2)/in/ref.v --findings $(2)/in/ref.findings --remove-port scan_out $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(5) \
  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
cp $(3) $(2)/in/net.v
cp -r $(4) $(2)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: 1500"; \
  echo "report_json: 'report.json'"; } > $(2)/job.yaml
cd $(2) && $(EQUIV_EXE) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
comma := ,

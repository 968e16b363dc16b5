# SIMULATOR
SIM_EXE := poppy
CHECK_THREADS ?= 2
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(KIT_VERILOG)/asap7sc7p5t_$(group).v)

# $(call simulate,TOP,LOG,FILES,PLUSARGS): four-state run of RTL, X from power-up. Exits 1 on $error,
# $fatal or a failed assertion.
simulate = $(SIM_EXE) sim --top $(1) --threads $(CHECK_THREADS) $(3) $(4) > $(2) 2>&1

# $(call simulate_gates,TOP,LOG,FILES): a netlist with the kit's cell models, without their timing.
simulate_gates = $(SIM_EXE) sim --top $(1) --threads $(CHECK_THREADS) -nospecify $(addprefix -v ,$(KIT_MODELS)) $(3) \
  > $(2) 2>&1

# PLACE AND ROUTE FOR CHECKS
# $(call check_pnr,SCRIPT,LOG): a script of the project's checks in the place-and-route tool.
check_pnr = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# TIMING VIEWS
# The timer settings of every session that writes a timing view, and of the cell cases. They stand here
# and not in tools.mk, because any change of tools.mk runs each layout stage again. The views' stamps
# name the file.
VIEW_TIMING := tools/view_timing.tcl
export VIEW_TIMING_TCL := $(CURDIR)/$(VIEW_TIMING)

# TIMER
# Flat timing and the clock report run in OpenSTA.
TIMER_EXE := sta
# $(call timer,SCRIPT,LOG)
timer = $(TIMER_EXE) -exit -no_init -threads 1 $(1) > $(2) 2>&1

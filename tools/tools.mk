# Commands of the tools that run each step

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 4
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# $(call synth_command,TOP,FILES,SDC,OUT,BLACKBOXES,PARAMETERS)
synth_command = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_PARAMS="$(6)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1

# Placement and routing, with OpenROAD's command line
PNR := laypnr
PNR_THREADS ?= 4
PNR_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_THREADS ?= 2

# Activity (SAIF) of a bench run between the two FIGURE lines WINDOW_from_ns and WINDOW_to_ns
# $(call sim_activity_command,FILES,TOP,PLUSARGS,WINDOW,SCOPE,OUT)
sim_activity_command = python3 tools/sim_activity.py --files $(1) --top $(2) --plusargs "$(3)" --window $(4) \
  --scope $(5) --out $(6) --threads $(SIM_THREADS)

# Netlist simulation in four states from an unknown start. The kit's models are
# run without their specify blocks, so every cell is a zero-delay function.
SIM_THREADS ?= 3
# $(call sim_netlist_command,TOP,FILE_LIST)
sim_netlist_command = $(SIM_RUN) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(2) --top $(1)

# $(call sim_bench_command,FILE_LIST,TOP,CACHE) runs a testbench in four states, plusargs after it
sim_bench_command = $(SIM_RUN) -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --cache $(3)

# Equivalence
EQUIV := eqcheck
EQUIV_THREADS ?= 4

# $(call equiv_command,TOP,NETLIST,WORK,CLOCKS,BLACKBOXES,PARAMETERS,STAGES,FILES,RESETS)
equiv_command = python3 tools/eqcheck.py --top $(1) --netlist $(2) --work $(3) \
  $(foreach clock,$(4),--clock $(clock)) $(foreach reset,$(9),--reset $(reset)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach box,$(5),--blackbox $(box)) $(foreach param,$(6),--param $(param)) \
  $(if $(7),--stages $(7)) --threads $(EQUIV_THREADS) $(8)

# Each tool is installed and reports its version
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(PNR) -version | head -1
	@$(SIM) --version | head -1
	@$(EQUIV) --version | head -1

# The layout flow's steps that need the layout tool's own commands
PNR_HOOKS := tools/pnr_hooks.tcl

# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
VIEW_EXE ?= openroad

# Each run takes at most this many threads, so that runs beside it keep their share of the machine.
TOOL_THREADS ?= $(if $(THREADS),$(THREADS),4)

# SYNTHESIS
# The caller exports the SYNTH_* variables that tools/synth.tcl reads (tools/README.rst lists them).
SYNTH = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) tools/synth.tcl

# PLACE AND ROUTE
# Give a log with -log FILE and the script last. OpenROAD itself reads only DEF from these runs.
# The flow sources the router's own additions from FLOW_HOOKS at fixed points of a stage.
PNR = $(PNR_EXE) -exit -no_splash -no_init -threads $(TOOL_THREADS)
FLOW_HOOKS = tools/hooks

# Pictures are drawn by OpenROAD from DEF, without a display.
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_splash -no_init -threads $(TOOL_THREADS)

# SIMULATION
SIM = $(SIM_EXE) sim

# EQUIVALENCE
# tools/hooks/equiv.sh FOLDER TOP NETLIST writes the reference and the job, then proves the netlist.
# It reads EQUIV_RTL, EQUIV_LIBERTY, EQUIV_BLACKBOX, EQUIV_CLOCKS, EQUIV_HOLD, EQUIV_REMOVE and EQUIV_STAGES.
EQUIV = EQUIV_THREADS=$(TOOL_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	bash tools/hooks/equiv.sh
EQUIV_WALL_S ?= 600

# LOG CHECKS
# The router's messages for an SDC object that it could not find, or a constraint that does nothing.
PNR_UNMATCHED = '\[WARNING STA-0(36[0-9]|47[0-9])\]'

# Line of the synthesis log that gives the cell count and area.
SYNTH_SUMMARY = grep -h "FLOW-040"

# Simulator command lines for the project's own checks; {files} and {top} are filled in by the caller.
SIM_RTL = $(SIM) --threads $(TOOL_THREADS) --timescale 1ns/1ps --seed 1 -f {files} --top {top}
SIM_GATES = $(SIM_RTL) -nospecify

# Testbench run in the simulator: $(call SIM_BENCH,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_BENCH = $(SIM) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads $(TOOL_THREADS) --cache $(BUILD)/sim-cache $(4)

# Static timing outside the router, for flat timing across the levels.
STA = sta -no_splash -exit

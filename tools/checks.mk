# Simulator and layout tool command lines of the project's own checks, included by tests/checks.mk

CHECK_THREADS := 4
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The kit's cell models in their functional view, without delays
check_sim_options = --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# RTL run in four states: top, files, plusargs
rtl_sim_step = $(SIMULATOR) sim $(check_sim_options) $(2) --top $(1) $(3)

# Netlist run in four states, from X and without timing checks: top, files, plusargs, include folder
netlist_sim_step = $(SIMULATOR) sim -nospecify $(check_sim_options) $(if $(4),-I $(4)) $(2) --top $(1) $(3)

simulator_version = $(shell $(SIMULATOR) --version)

# Verilog netlist of a layout database: NETLIST_DB and NETLIST_OUT come from the environment
netlist_step = $(LAYOUT) -no_splash -threads $(CHECK_THREADS) -exit $(1)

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

# Netlist run with the kit's timing models and one corner's SDF, timing checks on: a violation
# turns the flop's output to X and is listed in the report. sdf_mtm takes the file's max values
# at ss and its min values at ff (the two are equal in a file written without derates).
# top, files, plusargs, include folder, SDF file, corner, violation report
sdf_mtm = $(if $(filter ff,$(1)),min,max)
timed_sim_step = $(SIMULATOR) sim --timescale 1ns/1ps -DUNIT_DELAY= --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) -neg_tchk -tchk_xgen -tchk_report $(7) \
	-sdf $(call sdf_mtm,$(6)):$(1).dut=$(5) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-I $(4) $(2) --top $(1) $(3)

# The same run with timing check violations reported only: a flop whose check fails takes its
# input as it stands at its clock edge, so registers that see one signal at different delays can
# be seen to disagree.
timed_race_step = $(SIMULATOR) sim --timescale 1ns/1ps -DUNIT_DELAY= --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) -neg_tchk -tchk_report $(7) \
	-sdf $(call sdf_mtm,$(6)):$(1).dut=$(5) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-I $(4) $(2) --top $(1) $(3)

# The simulator's account of the SDF annotation and of the timing checks in a run's log: log
timed_sim_summary = grep -E '^\[(sdf|tchk)\]' $(1)

# An annotation that matched every cell of the file and applied every cell delay and timing
# check, without parse errors: log
sdf_annotated = grep -q -E '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); .*, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;' $(1)

# Timing check violations between two times in ps, one a line: report, from, to
timing_violations = awk -v from=$(2) -v to=$(3) 'NR > 1 && $$1 >= from && $$1 <= to' $(1)

# SDF of the final layout at one corner: SDF_CORNER and SDF_OUT come from the environment
delay_step = $(LAYOUT) -no_splash -threads $(CHECK_THREADS) -exit $(1)

# Verilog netlist of a layout database: NETLIST_DB and NETLIST_OUT come from the environment
netlist_step = $(LAYOUT) -no_splash -threads $(CHECK_THREADS) -exit $(1)

# Equivalence of the RTL with a release's RTL, unit by unit with both resets held inactive, with
# the release's RTL read from the repository's history. 44f62a0 is release 1.4, whose rtl/ is
# that of 5482fb0.
RELEASE_COMMIT ?= 44f62a0
RELEASE_EQUIV := $(BUILD)/release_equiv

.PHONY: release_equiv release_equiv_selftest

# $(1) folder for the release's RTL
define release_rtl
	@rm -rf $(1) && mkdir -p $(1)
	@files=$$(git ls-tree --name-only $(RELEASE_COMMIT) $(RTL_DIR)/) && [ -n "$$files" ] \
		|| { echo "release_equiv: no RTL at $(RELEASE_COMMIT)"; exit 1; }; \
	for file in $$files; do git show $(RELEASE_COMMIT):$$file > $(1)/$$(basename $$file) || exit 1; done
endef

release_equiv: $(KIT_VIEWS)
	$(call release_rtl,$(RELEASE_EQUIV)/release_rtl)
	tools/release_equiv.sh $(RELEASE_EQUIV)/run $(RELEASE_EQUIV)/release_rtl $(KIT) $(RTL)

# The present RTL with the slave's configuration write strobe inverted must fail there with a
# difference, although the slave is a unit that no proof takes.
release_equiv_selftest: $(KIT_VIEWS)
	$(call release_rtl,$(RELEASE_EQUIV)/release_rtl)
	@rm -rf $(RELEASE_EQUIV)/bad_rtl && mkdir -p $(RELEASE_EQUIV)/bad_rtl && cp $(RTL) $(RELEASE_EQUIV)/bad_rtl/
	@sed -i 's/end else if (write_pending_now) begin/end else if (!write_pending_now) begin/' \
		$(RELEASE_EQUIV)/bad_rtl/ahb_regs.sv
	@grep -q "(!write_pending_now)" $(RELEASE_EQUIV)/bad_rtl/ahb_regs.sv \
		|| { echo "release_equiv_selftest: no write strobe to invert"; exit 1; }
	@if tools/release_equiv.sh $(RELEASE_EQUIV)/bad $(RELEASE_EQUIV)/release_rtl $(KIT) \
		$(RELEASE_EQUIV)/bad_rtl/*.sv; then echo "release_equiv_selftest: the inverted strobe was proved"; exit 1; fi
	@grep -q "ahb_regs *NOT-EQUIVALENT" $(RELEASE_EQUIV)/bad/summary.txt \
		|| { echo "release_equiv_selftest: the slave did not fail with a difference"; exit 1; }
	@echo "release_equiv_selftest: the inverted write strobe fails as it must"

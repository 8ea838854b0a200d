# The project's own checks: clock switch test, scan shift through every chain, scan capture,
# four-state reset check, unit bench of the AHB slave

include tools/checks.mk

CHECKS := $(BUILD)/checks
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_MODELS := $(foreach sram,$(SRAMS),$(CHECKS)/kit/$(sram).v)
SWITCH_DIR := $(CHECKS)/switch
SWITCH_90_DIR := $(CHECKS)/switch_90
SCAN_DIR := $(CHECKS)/scan
XCHECK_DIR := $(CHECKS)/xcheck
SELFTEST_DIR := $(CHECKS)/selftest
UNIT_AHB_DIR := $(CHECKS)/unit_ahb
SWITCH_SEED ?= 1
SWITCH_CHANGES ?= 200
SWITCH_90_PERIOD_SA_PS := 11111
SCAN_STAGE ?= place

.PHONY: checks switch_test switch_test_90 scan_shift xcheck checks_selftest unit_ahb

# Every check runs, and the target fails if any of them failed. The netlists are brought up to
# date once, before the runs.
checks: $(BUILD)/$(SCAN_STAGE)/$(TOP).odb $(BUILD)/synth/$(TOP).v $(SRAM_MODELS)
	@status=0; failed=""; \
	for check in switch_test switch_test_90 scan_shift xcheck; do \
		$(MAKE) --no-print-directory -o $(BUILD)/$(SCAN_STAGE)/$(TOP).odb -o $(BUILD)/synth/$(TOP).v $$check \
			|| { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks: all passed"; else echo "checks: failed:$$failed"; fi; \
	exit $$status

# The SRAM models print every access unless told otherwise, so the checks use quiet copies.
$(CHECKS)/kit/%.v: $(SRAM_VERILOG)/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# Unit bench of the AHB slave
# The simulator's exit status alone would pass a bench that stopped before its checks, so the
# run must also end with the bench's PASS line and a count of checks above zero.
UNIT_AHB_RTL := rtl/ahb_regs.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/metal_revision.sv rtl/clock_gate.sv
UNIT_AHB_BENCH := tests/unit/ctrl/ahb_regs_tb.sv

# The run must also have timed the ENABLE fall window.
# $(1) folder, $(2) plusargs, $(3) a slave in place of rtl/ahb_regs.sv
define unit_ahb_run
	@mkdir -p $(1)
	$(call rtl_sim_step,ahb_regs_tb,$(if $(3),$(3) $(filter-out rtl/ahb_regs.sv,$(UNIT_AHB_RTL)),$(UNIT_AHB_RTL)) $(UNIT_AHB_BENCH),$(2)) \
		> $(1)/sim.log 2>&1 || { grep "^ERROR" $(1)/sim.log || tail -n 20 $(1)/sim.log; \
		echo "unit_ahb: FAIL"; exit 1; }
	@grep -E "^(core reset in flight|enable fall (window|return)|cal_clk period|PASS)" $(1)/sim.log
	@if grep "^ERROR" $(1)/sim.log || ! grep -q -E "^PASS [1-9][0-9]* checks$$" $(1)/sim.log \
		|| ! grep -q -E "^enable fall window: .* in [1-9][0-9]* trials" $(1)/sim.log \
		|| ! grep -q -E "^enable fall return: .* in [1-9][0-9]* trials, [1-9][0-9]* of them" $(1)/sim.log; then \
		echo "unit_ahb: FAIL"; exit 1; fi
endef

unit_ahb:
	$(call unit_ahb_run,$(UNIT_AHB_DIR))

# The AHB slave with the ENABLE fall returned without waiting for ENABLE low and an idle core
# $(1) folder
define unit_ahb_return_slave
	@mkdir -p $(1)
	sed -E 's/if \(!cal_enable && !enable_last && !core_busy\) begin/if (1'"'"'b1) begin/' rtl/ahb_regs.sv \
		> $(1)/ahb_regs.sv
	@! cmp -s rtl/ahb_regs.sv $(1)/ahb_regs.sv || { echo "$@: the edit did not apply"; exit 1; }
endef

.PHONY: selftest_unit_ahb_return selftest_unit_ahb_return_90 unit_ahb_selftest
selftest_unit_ahb_return:
	$(call unit_ahb_return_slave,$(SELFTEST_DIR)/unit_ahb_return)
	$(call unit_ahb_run,$(SELFTEST_DIR)/unit_ahb_return,+period_cal=13.333,$(SELFTEST_DIR)/unit_ahb_return/ahb_regs.sv)

selftest_unit_ahb_return_90:
	$(call unit_ahb_return_slave,$(SELFTEST_DIR)/unit_ahb_return_90)
	$(call unit_ahb_run,$(SELFTEST_DIR)/unit_ahb_return_90,+period_cal=11.111,$(SELFTEST_DIR)/unit_ahb_return_90/ahb_regs.sv)

# The same slave must fail at 75 MHz, where it answers inside the interface's ERROR cycles, and at
# 90 MHz, where it fits the table and is caught by the cal_clk edges of the trial.
unit_ahb_selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,selftest_unit_ahb_return,enable fall window: configuration write in cycle)
	$(call expect_failure,selftest_unit_ahb_return_90,taken before the return of the fall)

# The same bench at each cal_clk period that the interface gives figures for: func_a at 90 and
# 75 MHz and func_b at 50 MHz, so that the ENABLE fall window is held to each row of its table.
.PHONY: unit_ahb_rates
unit_ahb_rates:
	$(call unit_ahb_run,$(UNIT_AHB_DIR)_90,+period_cal=11.111)
	$(call unit_ahb_run,$(UNIT_AHB_DIR)_75,+period_cal=13.333)
	$(call unit_ahb_run,$(UNIT_AHB_DIR)_50,+period_cal=20.0)

include tests/ahb.mk
include tests/tone.mk

# Clock switch test: stimulus, RTL run, verdict against the reference model
# $(1) folder, $(2) RTL files, $(3) plusargs, $(4) select changes, $(5) seed, $(6) test log,
# $(7) clk_sa period in ps (13333 if empty)
define switch_run
	@mkdir -p $(1)
	python3 tests/switch/gen_switch_case.py --out $(1)/case --seed $(5) --changes $(4) $(if $(7),--period-sa-ps $(7))
	$(call rtl_sim_step,switch_tb,$(SRAM_MODELS) $(2) tb/clock_monitor.sv tests/switch/switch_tb.sv,+data=$(1)/case $(3)) \
		> $(1)/sim.log 2>&1 || { tail -n 20 $(1)/sim.log; exit 1; }
	python3 tests/switch/check_switch.py --output $(1)/sim.log --case $(1)/case --log $(6) \
		--tool "$(simulator_version)"
endef

switch_test: $(SRAM_MODELS)
	$(call switch_run,$(SWITCH_DIR),$(RTL),,$(SWITCH_CHANGES),$(SWITCH_SEED),$(CHECKS)/switch_test.log)

# The same test with clk_sa at 90 MHz, the speed grade of func_a
switch_test_90: $(SRAM_MODELS)
	$(call switch_run,$(SWITCH_90_DIR),$(RTL),,$(SWITCH_CHANGES),$(SWITCH_SEED),$(CHECKS)/switch_test_90.log,\
		$(SWITCH_90_PERIOD_SA_PS))

# Netlist of a layout stage and its chains, traced from the netlist and held to the chain list of
# placement
# $(1) folder, $(2) stage (SCAN_STAGE if empty)
define scan_netlist
	@mkdir -p $(1)
	NETLIST_DB=$(BUILD)/$(or $(2),$(SCAN_STAGE))/$(TOP).odb NETLIST_OUT=$(1)/$(TOP)_$(or $(2),$(SCAN_STAGE)).v \
		$(call netlist_step,tests/scan/write_netlist.tcl) > $(1)/netlist.log 2>&1 \
		|| { tail -n 20 $(1)/netlist.log; exit 1; }
	python3 tests/scan/trace_chains.py $(1)/$(TOP)_$(or $(2),$(SCAN_STAGE)).v --list $(SCAN_CHAINS) \
		--out $(1)/chains.hex --enables $(1)/scan_enables.svh --order $(1)/order.txt > $(1)/chains.txt \
		|| { cat $(1)/chains.txt; exit 1; }
endef

# Shift through every chain
# $(1) folder, $(2) netlist, $(3) chain lengths, $(4) plusargs
# The log is written for a failed run too, with the bench's failure lines. A run that ends before
# its verdict shows the end of the simulator's output instead.
define scan_run
	$(call netlist_sim_step,scan_tb,$(SRAM_MODELS) $(2) tests/scan/scan_tb.sv,+chains=$(3) $(4),$(1)) \
		> $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
	@{ echo "Scan shift of $(2) with scan_mode and scan_en at 1 and every clock running"; echo; \
		echo "Chains traced in the netlist:"; cat $(1)/chains.txt; echo; echo "Shift:"; \
		grep -E "^(chain|shift edges|MISMATCH)|SCAN (PASS|FAIL)" $(1)/sim.log; } > $(1)/scan_shift.log
	@cat $(1)/scan_shift.log
	@grep -q -E "SCAN (PASS|FAIL)" $(1)/sim.log || { tail -n 20 $(1)/sim.log; exit 1; }
	@test "$$(cat $(1)/sim.status)" = 0 && grep -q "^SCAN PASS" $(1)/sim.log
endef

scan_shift: $(BUILD)/$(SCAN_STAGE)/$(TOP).odb $(SRAM_MODELS)
	$(call scan_netlist,$(SCAN_DIR))
	$(call scan_run,$(SCAN_DIR),$(SCAN_DIR)/$(TOP)_$(SCAN_STAGE).v,$(SCAN_DIR)/chains.hex)
	cp $(SCAN_DIR)/scan_shift.log $(CHECKS)/scan_shift.log

# Load, capture and unload of every chain on the final layout
# The expected unload comes from tests/scan/capture_ref.py, which evaluates the netlist with the
# cell library's functions, so the simulator is never its own reference. The unload is held to it
# in a run without delays and in runs with the final layout's delays at ss and ff. The bench enters
# scan mode from a functional reset, as a tester must.
SCAN_CAPTURE_DIR := $(CHECKS)/capture
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_CORNERS := ss ff
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The tester changes scan_in, scan_en and the functional inputs 5 to 20 ns after the rising
# scan_clk edge at the pins. Every timed run is made at both ends, with clk_sa and clk_sb stopped
# low. The run without delays keeps them running, which the tester may also do.
SCAN_CAPTURE_EARLY_PS := 5000
SCAN_CAPTURE_LATE_PS := 20000

# The macros' read data is unknown in scan mode, where their selects are held off. Each SRAM
# wrapper's read_pending flop is loaded with 0, so that the clock gate of its read data flops stays
# shut at the capture edge and those flops keep their loaded values, which are compared.
SCAN_CAPTURE_HOLDS := *.u_sram.read_pending*=0

# The functional reset of the entry, with cal_clk_sel at 0, leaves the clock mux's request low, and
# with clk_sa stopped or its gate closed it stays low. The core's synchronizer of clk_req_b captures
# it, so its bit is compared.
SCAN_CAPTURE_STATES := u_clock_mux.req*=0

.PHONY: scan_capture selftest_capture_order selftest_capture_bit

# Load pattern, tester inputs and expected unload, and the head of the folder's log
# $(1) folder, $(2) chain order
define capture_reference
	python3 tests/scan/capture_ref.py $(1)/$(TOP)_final.v --liberty $(CELL_LIBERTY) --order $(2) \
		--seed $(SCAN_CAPTURE_SEED) $(foreach hold,$(SCAN_CAPTURE_HOLDS),--hold '$(hold)') \
		$(foreach state,$(SCAN_CAPTURE_STATES),--state '$(state)') --out $(1) > $(1)/reference.txt \
		|| { cat $(1)/reference.txt; exit 1; }
	@{ echo "Scan capture of $(1)/$(TOP)_final.v: a functional reset with cal_clk_sel at 0, scan_mode"; \
		echo "raised after it, every chain loaded with scan_en at 1, one scan_clk edge with scan_en at 0,"; \
		echo "and every chain unloaded and held to the unload that tests/scan/capture_ref.py expects from"; \
		echo "the netlist and the cell library's functions."; \
		echo; echo "Chains traced in the netlist:"; cat $(1)/chains.txt; \
		echo; echo "Reference:"; cat $(1)/reference.txt; } > $(1)/scan_capture.log
endef

comma := ,
capture_title = $(if $(1),Run $(2) at $(1) with the delays of the final layout: SDF written from the routed \
	database and its $(1) parasitics without derates$(comma) timing checks on,Run $(2) without delays: the \
	cell models in their functional view$(comma) without timing checks)

# One run and its verdict, added to the folder's log. Every run must state its entry, clocks and
# change time as asked. A timed run must have annotated every cell, delay and check of its SDF,
# shown a delay at scan_out and met every timing check from the load to the unload. Violations
# before the load come from the start in X and the functional reset, and are only counted.
# $(1) folder, $(2) run, $(3) expected unload, $(4) corner (none without delays), $(5) change time
# in ps, $(6) stopped or running
define capture_run
	@echo "scan_capture: $(2) run"
	@$(if $(4),$(call timed_sim_step,capture_tb,$(SRAM_MODELS) $(1)/$(TOP)_final.v tests/scan/capture_tb.sv,\
		+chains=$(1)/chains.hex +load=$(1)/load.bits +expected=$(3) +change_ps=$(5) +sources=$(6),\
		$(1),$(1)/$(TOP)_$(4).sdf,$(4),$(1)/$(2)_violations.txt),\
		$(call netlist_sim_step,capture_tb,$(SRAM_MODELS) $(1)/$(TOP)_final.v tests/scan/capture_tb.sv,\
		+chains=$(1)/chains.hex +load=$(1)/load.bits +expected=$(3) +change_ps=$(5) +sources=$(6),$(1))) \
		> $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status
	@{ echo; echo "$(call capture_title,$(4),$(2)):"; \
		$(if $(4),$(call timed_sim_summary,$(1)/$(2).log);) \
		grep -E "^(entry|clocks|timing|chain|edges|window|scan_out follows|MISMATCH)|CAPTURE (PASS|FAIL)" $(1)/$(2).log; \
		grep -q -E "CAPTURE (PASS|FAIL)" $(1)/$(2).log || tail -n 20 $(1)/$(2).log; } >> $(1)/scan_capture.log
	@verdict=PASS; log=$(1)/scan_capture.log; \
	{ test "$$(cat $(1)/$(2).status)" = 0 && grep -q "^CAPTURE PASS" $(1)/$(2).log; } || verdict=FAIL; \
	{ grep -q "^entry: cal_rst_n low" $(1)/$(2).log && grep -q "^clocks: clk_sa and clk_sb $(6)" $(1)/$(2).log \
		&& grep -q "^timing: .* change $(5) ps after" $(1)/$(2).log; } \
		|| { verdict=FAIL; echo "$(2): entry, clocks or change time not as asked" >> $$log; }; \
	$(if $(4),\
	$(call sdf_annotated,$(1)/$(2).log) \
		|| { verdict=FAIL; echo "$(2): the SDF was not annotated in full" >> $$log; }; \
	grep -q "^scan_out follows the rising scan_clk edge by" $(1)/$(2).log \
		|| { verdict=FAIL; echo "$(2): scan_out follows scan_clk without delay" >> $$log; }; \
	from=$$(sed -n 's/^window: load from \([0-9]*\) ps$$/\1/p' $(1)/$(2).log); \
	to=$$(sed -n 's/^window: unload to \([0-9]*\) ps$$/\1/p' $(1)/$(2).log); \
	if [ -z "$$from" ] || [ -z "$$to" ] || [ ! -f $(1)/$(2)_violations.txt ]; then \
		verdict=FAIL; echo "$(2): no timing check report or window" >> $$log; \
	else \
		before=$$($(call timing_violations,$(1)/$(2)_violations.txt,0,$$from) | wc -l); \
		$(call timing_violations,$(1)/$(2)_violations.txt,$$from,$$to) > $(1)/$(2)_window.txt; \
		inside=$$(wc -l < $(1)/$(2)_window.txt); \
		echo "$(2): $$inside timing check violations from the load to the unload$(comma) $$before before the load" >> $$log; \
		head -n 5 $(1)/$(2)_window.txt >> $$log; \
		test "$$inside" = 0 || verdict=FAIL; \
	fi;) \
	echo "$(2): $$verdict" >> $$log; echo $$verdict > $(1)/$(2).verdict
endef

# $(1) folder, $(2) runs
define capture_verdict
	@failed=""; for run in $(2); do \
		test "$$(cat $(1)/$$run.verdict 2>/dev/null)" = PASS || failed="$$failed $$run"; \
	done; \
	{ echo; if [ -z "$$failed" ]; then echo "SCAN CAPTURE PASS: $(2)"; \
		else echo "SCAN CAPTURE FAIL:$$failed"; fi; } >> $(1)/scan_capture.log; \
	cat $(1)/scan_capture.log; test -z "$$failed"
endef

scan_capture: $(BUILD)/final/$(TOP).odb $(foreach corner,$(SCAN_CAPTURE_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef) \
		$(SRAM_MODELS) $(KIT_VIEWS)
	$(call scan_netlist,$(SCAN_CAPTURE_DIR),final)
	$(call capture_reference,$(SCAN_CAPTURE_DIR),$(SCAN_CAPTURE_DIR)/order.txt)
	@for corner in $(SCAN_CAPTURE_CORNERS); do \
		echo "scan_capture: SDF at $$corner"; \
		SDF_CORNER=$$corner SDF_OUT=$(SCAN_CAPTURE_DIR)/$(TOP)_$$corner.sdf $(call delay_step,tests/scan/write_sdf.tcl) \
			> $(SCAN_CAPTURE_DIR)/sdf_$$corner.log 2>&1 || { tail -n 20 $(SCAN_CAPTURE_DIR)/sdf_$$corner.log; exit 1; }; \
	done
	$(call capture_run,$(SCAN_CAPTURE_DIR),zero_delay,$(SCAN_CAPTURE_DIR)/expected.bits,,$(SCAN_CAPTURE_EARLY_PS),running)
	$(call capture_run,$(SCAN_CAPTURE_DIR),ss_early,$(SCAN_CAPTURE_DIR)/expected.bits,ss,$(SCAN_CAPTURE_EARLY_PS),stopped)
	$(call capture_run,$(SCAN_CAPTURE_DIR),ss_late,$(SCAN_CAPTURE_DIR)/expected.bits,ss,$(SCAN_CAPTURE_LATE_PS),stopped)
	$(call capture_run,$(SCAN_CAPTURE_DIR),ff_early,$(SCAN_CAPTURE_DIR)/expected.bits,ff,$(SCAN_CAPTURE_EARLY_PS),stopped)
	$(call capture_run,$(SCAN_CAPTURE_DIR),ff_late,$(SCAN_CAPTURE_DIR)/expected.bits,ff,$(SCAN_CAPTURE_LATE_PS),stopped)
	@cp $(SCAN_CAPTURE_DIR)/scan_capture.log $(CHECKS)/scan_capture.log
	$(call capture_verdict,$(SCAN_CAPTURE_DIR),zero_delay ss_early ss_late ff_early ff_late)

# The expected unload of a chain order with chains 3 and 4 swapped
selftest_capture_order: $(BUILD)/final/$(TOP).odb $(SRAM_MODELS)
	$(call scan_netlist,$(SELFTEST_DIR)/capture_order,final)
	sed -E 's/^chain 3 /chain swap /; s/^chain 4 /chain 3 /; s/^chain swap /chain 4 /' \
		$(SELFTEST_DIR)/capture_order/order.txt > $(SELFTEST_DIR)/capture_order/swapped.txt
	@! cmp -s $(SELFTEST_DIR)/capture_order/order.txt $(SELFTEST_DIR)/capture_order/swapped.txt \
		|| { echo "selftest_capture_order: the swap did not apply"; exit 1; }
	$(call capture_reference,$(SELFTEST_DIR)/capture_order,$(SELFTEST_DIR)/capture_order/swapped.txt)
	$(call capture_run,$(SELFTEST_DIR)/capture_order,zero_delay,$(SELFTEST_DIR)/capture_order/expected.bits,,$(SCAN_CAPTURE_EARLY_PS),running)
	$(call capture_verdict,$(SELFTEST_DIR)/capture_order,zero_delay)

# The expected unload with its first compared bit of chain 0 flipped
selftest_capture_bit: $(BUILD)/final/$(TOP).odb $(SRAM_MODELS)
	$(call scan_netlist,$(SELFTEST_DIR)/capture_bit,final)
	$(call capture_reference,$(SELFTEST_DIR)/capture_bit,$(SELFTEST_DIR)/capture_bit/order.txt)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		bit = re.search(r'^@0\n(?:[x ]|\n)*([01])', text, re.M); \
		open(sys.argv[2], 'w').write(text[:bit.start(1)] + '10'[int(bit.group(1))] + text[bit.end(1):])" \
		$(SELFTEST_DIR)/capture_bit/expected.bits $(SELFTEST_DIR)/capture_bit/flipped.bits
	$(call capture_run,$(SELFTEST_DIR)/capture_bit,zero_delay,$(SELFTEST_DIR)/capture_bit/flipped.bits,,$(SCAN_CAPTURE_EARLY_PS),running)
	$(call capture_verdict,$(SELFTEST_DIR)/capture_bit,zero_delay)

# Resets that fall close to a clock edge, on the final netlist with the layout's delays at ss in
# func_a at 90 MHz. A bus reset is swept across the edge that ends a read passed to the core, and
# the next reads must end within the bus time-out, and across the hclk edge that ends a write of
# CHIRP_LEN, which must keep its old value or take the new one. A core reset is swept across the edges of a
# restart's state writes, and every record must keep its value or take the whole restart record.
# Violations of the timing checks are listed but leave the flops' values, so that registers that
# see one falling reset at different delays can disagree. The offsets, from the clock edge at the
# pin, cover more than one clk_sa period, since the reset and clock trees put the edge that
# matters some nanoseconds from the pin's: on release 1.4's layout the torn writes came at -4.8
# to -2.8 ns. -7000 ps is the earliest offset after the read is passed on.
RESET_RACE_DIR := $(CHECKS)/reset_race
RESET_RACE_CASES := bus config core
RESET_RACE_FROM_PS := -7000
RESET_RACE_TO_PS := 5000
RESET_RACE_STEP_PS := 50

.PHONY: reset_race

# $(1) case
define reset_race_run
	@echo "reset_race: $(1)"
	@$(call timed_race_step,reset_race_tb,$(SRAM_MODELS) $(RESET_RACE_DIR)/$(TOP)_final.v tests/reset/reset_race_tb.sv,\
		+case=$(1) +from_ps=$(RESET_RACE_FROM_PS) +to_ps=$(RESET_RACE_TO_PS) +step_ps=$(RESET_RACE_STEP_PS),\
		$(RESET_RACE_DIR),$(RESET_RACE_DIR)/$(TOP)_ss.sdf,ss,$(RESET_RACE_DIR)/$(1)_violations.txt) \
		> $(RESET_RACE_DIR)/$(1).log 2>&1; echo $$? > $(RESET_RACE_DIR)/$(1).status
	@{ echo; echo "$(1):"; $(call timed_sim_summary,$(RESET_RACE_DIR)/$(1).log); \
		grep -E "^(case|trial|ERROR)|RESET RACE (PASS|FAIL)" $(RESET_RACE_DIR)/$(1).log; \
		grep -q -E "RESET RACE (PASS|FAIL)" $(RESET_RACE_DIR)/$(1).log || tail -n 20 $(RESET_RACE_DIR)/$(1).log; \
		echo "$(1): $$(wc -l < $(RESET_RACE_DIR)/$(1)_violations.txt 2>/dev/null || echo no) timing check violations listed"; \
		} >> $(RESET_RACE_DIR)/reset_race.log
	@verdict=PASS; \
	{ test "$$(cat $(RESET_RACE_DIR)/$(1).status)" = 0 && grep -q "^RESET RACE PASS" $(RESET_RACE_DIR)/$(1).log; } || verdict=FAIL; \
	$(call sdf_annotated,$(RESET_RACE_DIR)/$(1).log) \
		|| { verdict=FAIL; echo "$(1): the SDF was not annotated in full" >> $(RESET_RACE_DIR)/reset_race.log; }; \
	echo "$(1): $$verdict" >> $(RESET_RACE_DIR)/reset_race.log; echo $$verdict > $(RESET_RACE_DIR)/$(1).verdict
endef

reset_race: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP)_ss.spef $(SRAM_MODELS) $(KIT_VIEWS)
	@rm -rf $(RESET_RACE_DIR) && mkdir -p $(RESET_RACE_DIR)
	NETLIST_DB=$(BUILD)/final/$(TOP).odb NETLIST_OUT=$(RESET_RACE_DIR)/$(TOP)_final.v \
		$(call netlist_step,tests/scan/write_netlist.tcl) > $(RESET_RACE_DIR)/netlist.log 2>&1 \
		|| { tail -n 20 $(RESET_RACE_DIR)/netlist.log; exit 1; }
	SDF_CORNER=ss SDF_MODE=func_a SDF_OUT=$(RESET_RACE_DIR)/$(TOP)_ss.sdf $(call delay_step,tests/scan/write_sdf.tcl) \
		> $(RESET_RACE_DIR)/sdf_ss.log 2>&1 || { tail -n 20 $(RESET_RACE_DIR)/sdf_ss.log; exit 1; }
	@echo "Resets close to a clock edge on $(BUILD)/final/$(TOP).odb, with its delays at ss" > $(RESET_RACE_DIR)/reset_race.log
	$(call reset_race_run,bus)
	$(call reset_race_run,config)
	$(call reset_race_run,core)
	@failed=""; for case in $(RESET_RACE_CASES); do \
		test "$$(cat $(RESET_RACE_DIR)/$$case.verdict 2>/dev/null)" = PASS || failed="$$failed $$case"; \
	done; \
	{ echo; if [ -z "$$failed" ]; then echo "RESET RACE PASS: $(RESET_RACE_CASES)"; \
		else echo "RESET RACE FAIL:$$failed"; fi; } >> $(RESET_RACE_DIR)/reset_race.log; \
	cp $(RESET_RACE_DIR)/reset_race.log $(CHECKS)/reset_race.log; \
	cat $(RESET_RACE_DIR)/reset_race.log; test -z "$$failed"

# Four-state reset check: a run from X, and diagnostic runs with the clock mux registers, which have
# no reset, started in known states (bit i for register i of the generated list)
# $(1) folder, $(2) netlist, $(3) test log
XCHECK_MUX_STARTS ?= 000 7ff 2a5 5da

define xcheck_run
	@mkdir -p $(1)
	python3 tests/xcheck/list_flops.py $(2) --out $(1)/registers.svh
	$(call netlist_sim_step,xcheck_tb,$(SRAM_MODELS) $(2) tests/xcheck/xcheck_tb.sv,,$(1)) \
		> $(1)/plain.log 2>&1 || { tail -n 20 $(1)/plain.log; exit 1; }
	for start in $(XCHECK_MUX_STARTS); do \
		$(call netlist_sim_step,xcheck_tb,$(SRAM_MODELS) $(2) tests/xcheck/xcheck_tb.sv,+mux_start=$$start,$(1)) \
			> $(1)/start_$$start.log 2>&1 || { tail -n 20 $(1)/start_$$start.log; exit 1; }; \
	done
	python3 tests/xcheck/explain.py --plain $(1)/plain.log $(foreach start,$(XCHECK_MUX_STARTS),\
		--seeded $(1)/start_$(start).log) --netlist $(2) --tool "$(simulator_version)" --log $(3)
endef

xcheck: $(BUILD)/synth/$(TOP).v $(SRAM_MODELS)
	$(call xcheck_run,$(XCHECK_DIR),$(BUILD)/synth/$(TOP).v,$(CHECKS)/xcheck.log)

# Each check must fail on a bad input: a clock mux without its settle rule, a decimator that sends
# a sample twice after a switch, a cut scan chain, a chain length one too long, scan_en low at one
# shift edge, a scan capture expected from a chain order with two chains swapped or with one bit
# flipped, gd_valid left undriven, and an AHB slave whose cal_clk side returns a fall of ENABLE
# at once (at 75 and at 90 MHz). A run that passes, or fails for another reason, fails this target.
# The netlists are brought up to date once, before the runs.
define expect_failure
	@if $(MAKE) --no-print-directory -o $(BUILD)/$(SCAN_STAGE)/$(TOP).odb -o $(BUILD)/synth/$(TOP).v $(1) \
			> $(SELFTEST_DIR)/$(1).out 2>&1; then \
		echo "selftest: $(1) passed on a bad input"; exit 1; \
	elif ! grep -q -E "$(2)" $(SELFTEST_DIR)/$(1).out; then \
		tail -n 20 $(SELFTEST_DIR)/$(1).out; echo "selftest: $(1) failed for another reason"; exit 1; \
	else \
		echo "selftest: $(1) fails as it must: $$(grep -m 1 -E "$(2)" $(SELFTEST_DIR)/$(1).out)"; \
	fi
endef

# A further check that the same bad input must trip, read from the output of the run above
# $(1) self-test, $(2) its failure line, $(3) name of the check
define expect_also
	@grep -q -E "$(2)" $(SELFTEST_DIR)/$(1).out || { echo "selftest: $(1) passed $(3)"; exit 1; }
	@echo "selftest: $(1) fails $(3) too: $$(grep -m 1 -E "$(2)" $(SELFTEST_DIR)/$(1).out)"
endef

checks_selftest: $(BUILD)/$(SCAN_STAGE)/$(TOP).odb $(BUILD)/synth/$(TOP).v $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,selftest_switch_mux,RUNT)
	$(call expect_also,selftest_switch_mux,clock monitor:,the clock monitor)
	$(call expect_failure,selftest_switch_mux_90,RUNT)
	$(call expect_also,selftest_switch_mux_90,clock monitor:,the clock monitor)
	$(call expect_also,selftest_switch_mux_90,FAIL switch .* cal_clk low,the pause check)
	$(call expect_failure,selftest_switch_repeat,FAIL gd word)
	$(call expect_failure,selftest_scan_cut,SCAN FAIL)
	$(call expect_failure,selftest_scan_length,SCAN FAIL)
	$(call expect_failure,selftest_scan_enable,SCAN FAIL scan_en 0)
	$(call expect_failure,selftest_capture_order,MISMATCH chain 3 )
	$(call expect_failure,selftest_capture_bit,MISMATCH chain 0 position)
	$(call expect_failure,selftest_xcheck_output,known states: gd_valid)
	$(call expect_failure,selftest_unit_ahb_return,enable fall window: configuration write in cycle)
	$(call expect_failure,selftest_unit_ahb_return_90,taken before the return of the fall)

.PHONY: selftest_switch_mux selftest_switch_repeat selftest_scan_cut selftest_scan_length \
	selftest_xcheck_output

selftest_switch_mux: $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)/mux
	sed -E 's/(assign settled =).*;/\1 1;/' rtl/cal_clock_mux.sv > $(SELFTEST_DIR)/mux/cal_clock_mux.sv
	$(call switch_run,$(SELFTEST_DIR)/mux,$(filter-out rtl/cal_clock_mux.sv,$(RTL)) \
		$(SELFTEST_DIR)/mux/cal_clock_mux.sv,,40,2,$(SELFTEST_DIR)/mux/switch_test.log)

.PHONY: selftest_switch_mux_90

selftest_switch_mux_90: $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)/mux_90
	sed -E 's/(assign settled =).*;/\1 1;/' rtl/cal_clock_mux.sv > $(SELFTEST_DIR)/mux_90/cal_clock_mux.sv
	$(call switch_run,$(SELFTEST_DIR)/mux_90,$(filter-out rtl/cal_clock_mux.sv,$(RTL)) \
		$(SELFTEST_DIR)/mux_90/cal_clock_mux.sv,,40,2,$(SELFTEST_DIR)/mux_90/switch_test.log,$(SWITCH_90_PERIOD_SA_PS))

selftest_switch_repeat: $(SRAM_MODELS)
	$(call switch_run,$(SELFTEST_DIR)/repeat,$(RTL),+fault=repeat,40,2,$(SELFTEST_DIR)/repeat/switch_test.log)

selftest_scan_cut: $(BUILD)/$(SCAN_STAGE)/$(TOP).odb $(SRAM_MODELS)
	$(call scan_netlist,$(SELFTEST_DIR)/scan)
	python3 tests/scan/break_chain.py $(SELFTEST_DIR)/scan/$(TOP)_$(SCAN_STAGE).v $(SELFTEST_DIR)/scan/cut.v --chain 7
	$(call scan_run,$(SELFTEST_DIR)/scan,$(SELFTEST_DIR)/scan/cut.v,$(SELFTEST_DIR)/scan/chains.hex)

selftest_scan_length: $(BUILD)/$(SCAN_STAGE)/$(TOP).odb $(SRAM_MODELS)
	$(call scan_netlist,$(SELFTEST_DIR)/length)
	python3 -c "import sys; lines = open(sys.argv[1]).read().splitlines(); \
		lines[7] = '%08x' % (int(lines[7], 16) + 1); open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')" \
		$(SELFTEST_DIR)/length/chains.hex $(SELFTEST_DIR)/length/longer.hex
	$(call scan_run,$(SELFTEST_DIR)/length,$(SELFTEST_DIR)/length/$(TOP)_$(SCAN_STAGE).v,$(SELFTEST_DIR)/length/longer.hex)

.PHONY: selftest_scan_enable

selftest_scan_enable: $(BUILD)/$(SCAN_STAGE)/$(TOP).odb $(SRAM_MODELS)
	$(call scan_netlist,$(SELFTEST_DIR)/enable)
	$(call scan_run,$(SELFTEST_DIR)/enable,$(SELFTEST_DIR)/enable/$(TOP)_$(SCAN_STAGE).v,$(SELFTEST_DIR)/enable/chains.hex,+fault=scan_en)

selftest_xcheck_output: $(BUILD)/synth/$(TOP).v $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)/xcheck
	sed 's/\.Q(gd_valid)/.Q()/' $(BUILD)/synth/$(TOP).v > $(SELFTEST_DIR)/xcheck/undriven.v
	$(call xcheck_run,$(SELFTEST_DIR)/xcheck,$(SELFTEST_DIR)/xcheck/undriven.v,$(SELFTEST_DIR)/xcheck/xcheck.log)

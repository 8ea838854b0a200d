# Power tables of the sign-off run, enable duty of the workload, and their self-tests

POWER_RUN := $(BUILD)/signoff/$(TOP)/power/instances.tsv
POWER_NETLIST := $(BUILD)/final/$(TOP).v
POWER_CLOCKS := clk_sa clk_sb hclk rc_clk scan_clk
SRAM_ALLOWANCE_MW := 4.0
GATE_DUTY_DIR ?= $(BUILD)/checks/gate_duty
GATE_DUTY_TEST ?= workload
BENCH_FILES := tb/sumbawa_cal_tb_pkg.sv tb/clock_monitor.sv tb/pass_through_monitor.sv tb/sumbawa_cal_tb.sv
WRAPPER_LIBERTY := sram_512x32=$(KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	sram_256x32=$(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# A build folder of an earlier run, for a before column (POWER_BASELINE=/path/to/build)
POWER_BASELINE ?=

.PHONY: power_tables gate_duty power_selftest

power_tables:
	@mkdir -p $(BUILD)/report
	python3 flow/power_tables.py --instances $(POWER_RUN) --netlist $(POWER_NETLIST) \
		--banks flow/power_banks.txt $(foreach clock,$(POWER_CLOCKS),--clock $(clock)) \
		--macro-mw $(SRAM_ALLOWANCE_MW) --out $(BUILD)/report/power_tables.txt \
		$(if $(POWER_BASELINE),--baseline $(POWER_BASELINE)/signoff/$(TOP)/power/instances.tsv \
			--baseline-netlist $(POWER_BASELINE)/final/$(TOP).v --baseline-label $(notdir $(POWER_BASELINE)))

# The workload run of the testbench on the RTL, with a duty counter bound into every clock gate and
# SRAM wrapper
gate_duty: $(SRAM_MODELS) $(KIT_VIEWS)
	@mkdir -p $(GATE_DUTY_DIR)
	@start=$$(date +%s%N); \
	$(call rtl_sim_step,sumbawa_cal_tb,$(SRAM_MODELS) $(RTL) $(BENCH_FILES) tests/power/gate_duty.sv,+test=$(GATE_DUTY_TEST)) \
		> $(GATE_DUTY_DIR)/sim.log 2>&1; status=$$?; \
	echo "gate_duty $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(GATE_DUTY_DIR)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -n 20 $(GATE_DUTY_DIR)/sim.log; echo "gate_duty: simulation failed"; exit 1; fi
	python3 tests/power/duty_table.py $(GATE_DUTY_DIR)/sim.log --banks flow/power_banks.txt \
		--scope sumbawa_cal_tb.dut --pass-line "BENCH PASS" --out $(GATE_DUTY_DIR)/duty.txt \
		$(foreach liberty,$(WRAPPER_LIBERTY),--liberty $(liberty))
	@cat $(GATE_DUTY_DIR)/runtime.txt

# The duty run must also fail when the bench fails: here on a test that the bench does not know.
power_selftest: $(SRAM_MODELS) $(KIT_VIEWS)
	python3 tests/power/test_power_tables.py
	python3 tests/power/test_duty_table.py
	@mkdir -p $(BUILD)/checks/power_selftest
	@if $(MAKE) --no-print-directory gate_duty GATE_DUTY_TEST=no_such_test \
			GATE_DUTY_DIR=$(BUILD)/checks/power_selftest > $(BUILD)/checks/power_selftest/make.out 2>&1; then \
		echo "power_selftest: gate_duty passed on a failing bench"; exit 1; \
	elif ! grep -q "gate_duty: simulation failed" $(BUILD)/checks/power_selftest/make.out; then \
		tail -n 20 $(BUILD)/checks/power_selftest/make.out; echo "power_selftest: gate_duty failed for another reason"; exit 1; \
	else \
		echo "power_selftest: gate_duty fails as it must: $$(grep -m 1 "^BENCH FAIL" $(BUILD)/checks/power_selftest/make.out)"; \
	fi

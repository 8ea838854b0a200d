# The top-level testbench on a case whose tone steps read every entry of the NCO's table

TONE_DIR := $(CHECKS)/tone

.PHONY: tone_table tone_table_selftest selftest_tone_entry

# The testbench reads its case from tests/cases under the folder it runs in, so each run gets a
# folder of its own with the generated case there. The run passes when the bench's last verdict
# is its PASS line and it has taken the workload's five frames of gd words (960).
# $(1) folder, $(2) RTL files
define tone_run
	@mkdir -p $(1)
	python3 tests/tone/gen_tone_case.py --out $(1)/tests/cases
	cd $(1) && $(call rtl_sim_step,sumbawa_cal_tb,$(abspath $(SRAM_MODELS) $(2) $(BENCH_FILES)),+test=workload +period_ns=13.333) \
		> sim.log 2>&1 || { grep "BENCH FAIL" sim.log || tail -n 20 sim.log; echo "tone_table: FAIL"; exit 1; }
	@grep -E "gd words checked|BENCH" $(1)/sim.log
	@if grep -q "BENCH FAIL" $(1)/sim.log || [ "$$(grep -E 'BENCH (PASS|FAIL)' $(1)/sim.log | tail -n 1)" != "BENCH PASS" ] \
		|| ! grep -q -E " (9[6-9][0-9]|[1-9][0-9]{3,}) gd words checked" $(1)/sim.log; then \
		echo "tone_table: FAIL"; exit 1; fi
endef

tone_table: $(SRAM_MODELS)
	$(call tone_run,$(TONE_DIR),$(RTL))

# The bench must fail on a table with one entry one LSB low. The case's own checks must stop on
# the main case's steps, which leave entries unread, and on entry errors of 0 LSB, which alter no word.
# $(1) name, $(2) options, $(3) failure line
define tone_case_failure
	@if python3 tests/tone/gen_tone_case.py --out $(SELFTEST_DIR)/$(1) $(2) > $(SELFTEST_DIR)/$(1).out 2>&1; then \
		echo "selftest: $(1) passed on a bad input"; exit 1; \
	elif ! grep -q -E "$(3)" $(SELFTEST_DIR)/$(1).out; then \
		tail -n 20 $(SELFTEST_DIR)/$(1).out; echo "selftest: $(1) failed for another reason"; exit 1; \
	else \
		echo "selftest: $(1) fails as it must: $$(grep -m 1 -E "$(3)" $(SELFTEST_DIR)/$(1).out)"; \
	fi
endef

tone_table_selftest: $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,selftest_tone_entry,gd word [0-9]+ of frame [0-9]+ is)
	$(call tone_case_failure,tone_case_steps,--steps 0x0800 0x1800,the tone steps leave entries unread)
	$(call tone_case_failure,tone_case_error,--error-lsb 0,entry errors that change no checked gd word)

selftest_tone_entry: $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)/tone_entry
	sed -E "s/6'd37: sine_entry = 11'd1629;/6'd37: sine_entry = 11'd1628;/" rtl/tone_nco.sv \
		> $(SELFTEST_DIR)/tone_entry/tone_nco.sv
	@! cmp -s rtl/tone_nco.sv $(SELFTEST_DIR)/tone_entry/tone_nco.sv \
		|| { echo "selftest_tone_entry: the edit did not apply"; exit 1; }
	$(call tone_run,$(SELFTEST_DIR)/tone_entry,\
		$(filter-out rtl/tone_nco.sv,$(RTL)) $(SELFTEST_DIR)/tone_entry/tone_nco.sv)

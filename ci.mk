# Continuous integration, included by the Makefile

CI_DIR := $(BUILD)/ci
CI_CONFIG := signoff/$(TOP).toml
CI_CORES := 4
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_ITEMS := function unit_ahb unit_ahb_rates unit_ahb_selftest core_ahb_rates core_ahb_selftest tone_table \
	tone_table_selftest switch switch_90 flow floorplan_test equivalence early

.PHONY: ci_run ci_tools $(addprefix ci_,$(CI_ITEMS))

# Every item runs even when an earlier one has failed. Each leaves its log in build/ci and a line
# "passed failed seconds" in build/ci/results, and the run closes with the sum of those counts.
ci_run: ci_tools
	@rm -rf $(CI_DIR)/results
	@mkdir -p $(CI_DIR)/results
	@start=$$(date +%s); \
	for item in $(CI_ITEMS); do $(MAKE) --no-print-directory ci_$$item || true; done; \
	echo; echo "CI took $$(( $$(date +%s) - start )) s"; \
	passed=0; failed=0; \
	for item in $(CI_ITEMS); do \
		read item_passed item_failed seconds < $(CI_DIR)/results/$$item \
			|| { item_passed=0; item_failed=1; seconds=0; }; \
		printf '%-20s %3d passed %3d failed %5d s\n' $$item $$item_passed $$item_failed $$seconds; \
		passed=$$(( passed + item_passed )); failed=$$(( failed + item_failed )); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci_tools:
	@for tool in signoff $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) python3; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# An item passes when its command exits 0. Its log goes to build/ci/ITEM.log, and the end of the
# log is shown when it fails.
define ci_item
	@mkdir -p $(CI_DIR)/results
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then counts="1 0"; echo "PASS $(1)"; \
	else counts="0 1"; tail -n 40 $(CI_DIR)/$(1).log; echo "FAIL $(1)"; fi; \
	echo "$$counts $$(( $$(date +%s) - start ))" > $(CI_DIR)/results/$(1)
endef

# A sign-off run with --only or --early passes on SIGNOFF PARTIAL with no failed item, read from
# its last line and its report.
# signoff_step = OUT_DIR, OPTIONS
signoff_step = { rm -rf $(1) $(1).out; \
	signoff run $(CI_CONFIG) $(2) --out $(1) -j $(CI_CORES) > $(1).out 2>&1; \
	cat $(1).out; \
	python3 .ci/signoff_verdict.py $(1).out $(1)/report.json; }

# Function: lock, design description, testbench and mutants
# The test data come from the reference model, so they are written afresh first.
ci_function:
	$(call ci_item,function,python3 tests/cases/gen_cases.py \
		&& $(call signoff_step,$(CI_DIR)/function,--only $(CI_FUNCTION_CHECKS)))

# Unit bench of the AHB slave
ci_unit_ahb:
	$(call ci_item,unit_ahb,$(MAKE) --no-print-directory unit_ahb)

# The same bench at 90, 75 and 50 MHz of cal_clk, with the ENABLE fall window of each
ci_unit_ahb_rates:
	$(call ci_item,unit_ahb_rates,$(MAKE) --no-print-directory unit_ahb_rates)

# That bench must fail on a slave that returns a fall of ENABLE at once, at 75 and at 90 MHz.
ci_unit_ahb_selftest:
	$(call ci_item,unit_ahb_selftest,$(MAKE) --no-print-directory unit_ahb_selftest)

# Core reads over AHB on the whole design: wait states and records at 90, 75 and 50 MHz
ci_core_ahb_rates:
	$(call ci_item,core_ahb_rates,$(MAKE) --no-print-directory core_ahb_rates)

# That bench must fail on a wrong figure and on a snapshot acknowledged too early.
ci_core_ahb_selftest:
	$(call ci_item,core_ahb_selftest,$(MAKE) --no-print-directory core_ahb_selftest)

# The testbench's workload on a case that reads every entry of the tone table, and its self-test
ci_tone_table:
	$(call ci_item,tone_table,$(MAKE) --no-print-directory tone_table)

ci_tone_table_selftest:
	$(call ci_item,tone_table_selftest,$(MAKE) --no-print-directory tone_table_selftest)

# Clock switch test, clk_sa at 75 and at 90 MHz against clk_sb at 50 MHz
ci_switch:
	$(call ci_item,switch,$(MAKE) --no-print-directory switch_test)

ci_switch_90:
	$(call ci_item,switch_90,$(MAKE) --no-print-directory switch_test_90)

# Synthesis through global placement and the checks of the placed design
ci_flow:
	$(call ci_item,flow,$(MAKE) --no-print-directory check)

# The floorplan check must fail on broken copies of the placed design. Each case counts.
ci_floorplan_test:
	@mkdir -p $(CI_DIR)/results
	@echo "== floorplan_test"
	@start=$$(date +%s); \
	python3 tests/flow/test_check_floorplan.py > $(CI_DIR)/floorplan_test.log 2>&1; status=$$?; \
	cat $(CI_DIR)/floorplan_test.log; \
	counts=$$(sed -n 's/^\([0-9]\+\) passed, \([0-9]\+\) failed$$/\1 \2/p' $(CI_DIR)/floorplan_test.log \
		| tail -n 1); \
	set -- $${counts:-0 1}; \
	if [ $$status -ne 0 ] && [ $$2 -eq 0 ]; then set -- $$1 1; fi; \
	echo "$$1 $$2 $$(( $$(date +%s) - start ))" > $(CI_DIR)/results/floorplan_test

# Equivalence of the placed netlist, scan chains included, with the RTL
ci_equivalence:
	$(call ci_item,equivalence,$(MAKE) --no-print-directory place \
		&& $(call equiv_step,$(CI_DIR)/equivalence,$(BUILD)/place/$(TOP).v,$(BUILD)/synth/stages,$(KIT),$(RTL)))

# Early sign-off of the placed design: constraints in every mode and the tap rule
ci_early:
	$(call ci_item,early,$(MAKE) --no-print-directory place \
		&& $(call signoff_step,$(CI_DIR)/early,--early $(BUILD)/place/$(TOP).def))

# AHB reads of the core on the whole design, held to the interface's wait states and the model's
# records, at 90 and 75 MHz in func_a and at 50 MHz in func_b

CORE_AHB_DIR := $(CHECKS)/core_ahb
CORE_AHB_BENCH := tests/ahb/core_reads_tb.sv
CORE_AHB_CASES := $(foreach case,config samples gd records,tests/cases/loopback_$(case).hex)

.PHONY: core_ahb_rates core_ahb_selftest selftest_core_ahb_figure selftest_core_ahb_snapshot

# The run must end with the bench's PASS line and a count of checks above zero. A failed run shows
# its first wait-state errors and its first errors of other kinds.
# $(1) folder, $(2) plusargs, $(3) RTL files
define core_ahb_run
	@mkdir -p $(1)
	$(call rtl_sim_step,core_reads_tb,$(SRAM_MODELS) $(3) $(CORE_AHB_BENCH),$(2)) > $(1)/sim.log 2>&1 \
		|| { tail -n 20 $(1)/sim.log; echo "core_ahb: FAIL"; exit 1; }
	@grep -E "^(clocks|core reads|snapshot reads|reads back|state read during|frame [0-9]|gd words|PASS|FAIL)" $(1)/sim.log
	@if grep -q "^ERROR" $(1)/sim.log || ! grep -q -E "^PASS [1-9][0-9]* checks$$" $(1)/sim.log; then \
		grep "^ERROR" $(1)/sim.log | grep "wait states" | head -n 10; \
		grep "^ERROR" $(1)/sim.log | grep -v "wait states" | head -n 10; echo "core_ahb: FAIL"; exit 1; fi
endef

# In func_b hclk and cal_clk have the same period, so each run sees one phase between them: hclk
# leads by 5.6 ns in the first run and trails by 5.1 ns in the second. Edges that coincide in the
# simulator act as a synchronizer that resolves late, which adds a cycle, so no run puts them together.
core_ahb_rates: $(SRAM_MODELS) $(CORE_AHB_CASES)
	$(call core_ahb_run,$(CORE_AHB_DIR)_90,+period_sa_ps=11111,$(RTL))
	$(call core_ahb_run,$(CORE_AHB_DIR)_75,+period_sa_ps=13333,$(RTL))
	$(call core_ahb_run,$(CORE_AHB_DIR)_50,+select_b +period_sa_ps=11111,$(RTL))
	$(call core_ahb_run,$(CORE_AHB_DIR)_50_late,+select_b +period_sa_ps=11111 +phase_h_ps=12400,$(RTL))

# The bench must fail on a wrong figure (seven wait states for STATUS and the counters at 90 MHz)
# and on a state store that acknowledges a snapshot read one cycle before its record has arrived.
# A run that passes, or fails for another reason, fails this target.
core_ahb_selftest: $(SRAM_MODELS) $(CORE_AHB_CASES)
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,selftest_core_ahb_figure,read of 000c took 6 wait states)
	$(call expect_failure,selftest_core_ahb_snapshot,read of 2[0-9a-f]+ took 7 wait states)
	$(call expect_also,selftest_core_ahb_snapshot,pair [0-9]+ read.* the model,the record check)

selftest_core_ahb_figure: $(SRAM_MODELS)
	$(call core_ahb_run,$(SELFTEST_DIR)/core_ahb_figure,+period_sa_ps=11111 +core_waits=7,$(RTL))

selftest_core_ahb_snapshot: $(SRAM_MODELS)
	@mkdir -p $(SELFTEST_DIR)/core_ahb_snapshot
	sed -E 's/(snap_ack <= \(snap_req & snap_hit\) \| snap_return)\[2\];/\1[1];/' rtl/rls_state.sv \
		> $(SELFTEST_DIR)/core_ahb_snapshot/rls_state.sv
	@! cmp -s rtl/rls_state.sv $(SELFTEST_DIR)/core_ahb_snapshot/rls_state.sv \
		|| { echo "selftest_core_ahb_snapshot: the edit did not apply"; exit 1; }
	$(call core_ahb_run,$(SELFTEST_DIR)/core_ahb_snapshot,+period_sa_ps=11111,\
		$(filter-out rtl/rls_state.sv,$(RTL)) $(SELFTEST_DIR)/core_ahb_snapshot/rls_state.sv)

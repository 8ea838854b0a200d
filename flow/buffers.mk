# Hold cells by cause and repair buffers by kind in the final netlist, and their self-test

HOLD_NETLIST := $(BUILD)/final/$(TOP).v
HOLD_POWER := $(BUILD)/signoff/$(TOP)/power/instances.tsv
HOLD_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
HOLD_CLOCKS := clk_sa clk_sb hclk rc_clk scan_clk

# A build folder of an earlier run, for columns beside (HOLD_BASELINE=/path/to/build)
HOLD_BASELINE ?=
HOLD_BASELINE_POWER := $(HOLD_BASELINE)/signoff/$(TOP)/power/instances.tsv

.PHONY: hold_buffers hold_buffers_selftest

# Power columns appear once the sign-off has written its power table for this netlist.
hold_buffers:
	@mkdir -p $(BUILD)/report
	python3 flow/hold_buffers.py --netlist $(HOLD_NETLIST) \
		$(if $(wildcard $(HOLD_POWER)),--instances $(HOLD_POWER)) \
		$(foreach liberty,$(HOLD_LIBERTY),--liberty $(liberty)) $(foreach clock,$(HOLD_CLOCKS),--clock $(clock)) \
		--chains $(BUILD)/report/hold_chains.tsv --out $(BUILD)/report/hold_buffers.txt \
		$(if $(HOLD_BASELINE),--baseline-netlist $(HOLD_BASELINE)/final/$(TOP).v --baseline-label $(notdir $(HOLD_BASELINE)) \
			$(if $(wildcard $(HOLD_BASELINE_POWER)),--baseline-instances $(HOLD_BASELINE_POWER)))

hold_buffers_selftest:
	python3 tests/flow/test_hold_buffers.py

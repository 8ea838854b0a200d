# Clock trees, routing, the final layout and the hand-off views, included by the Makefile

BACKEND_COMMON := $(FLOW_COMMON) flow/scenes.tcl
VIEW_CORNERS := ss tt ff
SRAM_GDS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
HANDOFF := $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(TOP)_$(mode).sdc) $(TOP).gds

# Every mode at the slow and the fast corner, as signed off
SCENES := $(foreach mode,$(MODES),$(mode)_ss $(mode)_ff)
scene_corner = $(lastword $(subst _, ,$(1)))
scene_mode = $(patsubst %_$(call scene_corner,$(1)),%,$(1))
VIEWS := $(BUILD)/views
MODELS := $(foreach scene,$(SCENES),$(VIEWS)/$(TOP)_$(scene).lib)
BOUNDARY_SDC := $(foreach scene,$(SCENES),$(VIEWS)/$(TOP)_$(scene).sdc)
TIMING_SLACKS := $(foreach scene,$(SCENES),$(VIEWS)/timing/slack_$(scene).txt)
SRAM_PATHS := $(foreach scene,$(SCENES),$(VIEWS)/timing/sram_paths_$(scene).txt)
PORT_GROUPS := rc_in,rc_out,dec_in,gd_out,gd_ready,ahb_in,ahb_out,hresetn,scan_in,scan_out,select_reset
FINAL_TIMING := $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP)_ss.spef $(BUILD)/final/$(TOP)_ff.spef \
	$(CONSTRAINTS) flow/settings.tcl

.PHONY: cts route eco final gds views clock_report capture_report timing_reports sram_paths sram_paths_selftest check_views \
	views_selftest handoff

cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_power.v $(MODELS) $(BOUNDARY_SDC) $(foreach file,$(HANDOFF),$(VIEWS)/$(file))
timing_reports: $(VIEWS)/timing/summary.txt
sram_paths: $(VIEWS)/timing/sram_paths.txt
clock_report: $(BUILD)/final/clock_report.txt
capture_report: $(BUILD)/final/capture.txt

# Clock trees and timing repair at both corners
$(BUILD)/cts/inputs.sha256: FORCE | $(BUILD)/place/$(TOP).odb
	$(call stamp,$(BUILD)/place/$(TOP).odb $(CONSTRAINTS) flow/cts.tcl flow/clock_balance.tcl $(BACKEND_COMMON))

$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def &: $(BUILD)/cts/inputs.sha256
	$(call run,cts,$(call layout_step,flow/cts.tcl))
	@cat $(BUILD)/cts/timing.txt

# Global and detailed routing, antennas and fill
$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/cts/$(TOP).odb
	$(call stamp,$(BUILD)/cts/$(TOP).odb $(CONSTRAINTS) flow/route.tcl flow/trunk_length.tcl $(BACKEND_COMMON))

$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def &: $(BUILD)/route/inputs.sha256
	$(call run,route,$(call layout_step,flow/route.tcl))
	@grep -h -E "GRT-9016|GRT-9011|DRT-0199" $(BUILD)/route/route.log | tail -n 3

# Timing ECO on extracted parasitics, where the routed design misses
$(BUILD)/eco/inputs.sha256: FORCE | $(BUILD)/route/$(TOP).odb
	$(call stamp,$(BUILD)/route/$(TOP).odb $(CONSTRAINTS) flow/eco.tcl flow/clock_balance.tcl $(BACKEND_COMMON))

$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def &: $(BUILD)/eco/inputs.sha256
	$(call run,eco,$(call layout_step,flow/eco.tcl))
	@cat $(BUILD)/eco/timing.txt

# Final database, DEF, netlist, parasitics and constraints
FINAL_FILES := $(foreach ext,odb def v,$(BUILD)/final/$(TOP).$(ext)) \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(BUILD)/final/$(TOP)_$(mode).sdc)

$(BUILD)/final/inputs.sha256: FORCE | $(BUILD)/$(FINAL_FROM)/$(TOP).odb
	$(call stamp,$(BUILD)/$(FINAL_FROM)/$(TOP).odb $(CONSTRAINTS) flow/finish.tcl $(BACKEND_COMMON))

$(FINAL_FILES) &: $(BUILD)/final/inputs.sha256
	$(call run,final,FINAL_FROM=$(FINAL_FROM) $(call layout_step,flow/finish.tcl))
	@cat $(BUILD)/final/timing.txt
	@grep -h "^finish:" $(BUILD)/final/final.log

# GDS with the kit's cells and the SRAMs
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/merge_gds.py $(KIT_VIEWS)
	$(PYTHON_EXE) flow/merge_gds.py --def $< --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		$(foreach lef,$(CHECK_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) \
		--out $@ > $(BUILD)/final/gds.log 2>&1 || (tail -n 20 $(BUILD)/final/gds.log; exit 1)
	@tail -n 1 $(BUILD)/final/gds.log

# Insertion delay and skew against the specification's limits
$(BUILD)/final/clock_report.txt: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP)_ss.spef flow/clock_report.tcl \
		$(CONSTRAINTS) flow/settings.tcl
	$(call layout_step,flow/clock_report.tcl) > $(BUILD)/final/clock_report.log 2>&1 \
		|| (tail -n 8 $(BUILD)/final/clock_report.log; rm -f $@; exit 1)
	@cat $@

# Scan capture by clock tree, unit and path class, at ss and ff, each corner in a session of its
# own. Every endpoint is listed, so that each group gives its worst slack as well as its misses.
CAPTURE := $(BUILD)/final/capture
CAPTURE_CORNERS := ss ff

$(CAPTURE)_%.tsv: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP)_%.spef flow/capture_report.tcl \
		constraints/capture.sdc constraints/environment.sdc flow/settings.tcl
	CAPTURE_DB=$(BUILD)/final/$(TOP).odb CAPTURE_CORNER=$* CAPTURE_SPEF=$(BUILD)/final/$(TOP)_$*.spef \
		CAPTURE_SLACK=1e6 CAPTURE_OUT=$@ $(call layout_step,flow/capture_report.tcl) > $(CAPTURE)_$*.log 2>&1 \
		|| (tail -n 8 $(CAPTURE)_$*.log; rm -f $@; exit 1)

$(CAPTURE).txt: $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE)_$(corner).tsv) flow/capture_table.py
	python3 flow/capture_table.py $(foreach corner,$(CAPTURE_CORNERS),$(corner)=$(CAPTURE)_$(corner).tsv) > $@ \
		|| (rm -f $@; exit 1)
	@cat $@

# Hand-off views: a timing model of each mode at each corner, every one in a session of its own,
# the abstract and the netlist with supply connections
$(MODELS): $(VIEWS)/$(TOP)_%.lib: $(FINAL_TIMING) flow/views.tcl
	@mkdir -p $(VIEWS)/work
	VIEW_MODE=$(call scene_mode,$*) VIEW_CORNER=$(call scene_corner,$*) $(call layout_step,flow/views.tcl) \
		> $(VIEWS)/work/views_$*.log 2>&1 || (tail -n 20 $(VIEWS)/work/views_$*.log; exit 1)

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_power.v: $(VIEWS)/$(TOP)_func_a_ss.lib
	@test -f $@

$(VIEWS)/%: $(BUILD)/final/%
	@mkdir -p $(VIEWS)
	ln -f $< $@

# Timing reports of each mode and corner on the final database, with the constraints as read and
# the clock arrival at the reference pins of the port budgets
$(VIEWS)/timing/slack_%.txt $(VIEWS)/timing/slack_%_without_crpr.txt $(VIEWS)/timing/constraints_%.sdc \
		$(VIEWS)/timing/reference_pins_%.txt: $(FINAL_TIMING) flow/timing_reports.tcl flow/port_groups.tcl
	@mkdir -p $(VIEWS)/timing
	REPORT_MODE=$(call scene_mode,$*) REPORT_CORNER=$(call scene_corner,$*) \
		$(call layout_step,flow/timing_reports.tcl) > $(VIEWS)/timing/timing_$*.log 2>&1 \
		|| (tail -n 20 $(VIEWS)/timing/timing_$*.log; exit 1)

$(VIEWS)/timing/summary.txt: $(TIMING_SLACKS) flow/timing_summary.py
	python3 flow/timing_summary.py --folder $(VIEWS)/timing --modes "$(MODES)" \
		--source "timed on the final database and its extracted parasitics" --out $@ > /dev/null

# Worst paths into the pins and out of the read data of every SRAM, in each mode at each corner,
# and a summary that fails unless every SRAM of the netlist has every group and check
$(SRAM_PATHS): $(VIEWS)/timing/sram_paths_%.txt: $(FINAL_TIMING) flow/sram_paths.tcl
	@mkdir -p $(VIEWS)/timing
	SRAM_MODE=$(call scene_mode,$*) SRAM_CORNER=$(call scene_corner,$*) $(call layout_step,flow/sram_paths.tcl) \
		> $(VIEWS)/timing/sram_paths_$*.log 2>&1 || (tail -n 20 $(VIEWS)/timing/sram_paths_$*.log; rm -f $@; exit 1)

$(VIEWS)/timing/sram_paths.txt: $(SRAM_PATHS) $(BUILD)/final/$(TOP).v flow/sram_paths.tcl
	tclsh flow/sram_paths.tcl $(VIEWS)/timing $(BUILD)/final/$(TOP).v "$(MODES)" $@ || { rm -f $@; exit 1; }
	@cat $@

# Each mode's constraints at the block's boundary, one file a corner, read with the model of the
# same name
$(BOUNDARY_SDC): $(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/timing/constraints_%.sdc $(VIEWS)/timing/reference_pins_%.txt \
		flow/boundary_sdc.py
	python3 flow/boundary_sdc.py --sdc $< --arrivals $(word 2,$^) --mode $(call scene_mode,$*) \
		--corner $(call scene_corner,$*) --out $@

# Checks of the views as the chip reads them
# The LEF against the GDS; each model in a chip-level wrapper with its boundary constraints,
# against the flat timing of its mode and corner; each corner's SPEF on the hand-off netlist.
define newline


endef

# $(1) mode and corner, $(2) model, $(3) folder of the results
define check_model
{ CHECK_MODE=$(call scene_mode,$(1)) CHECK_CORNER=$(call scene_corner,$(1)) CHECK_MODEL=$(2) CHECK_OUT=$(3) \
		$(call layout_step,flow/check_liberty.tcl) > $(3)/liberty_$(1).log 2>&1 \
		|| { tail -n 20 $(3)/liberty_$(1).log; exit 1; }; } && \
	python3 flow/compare_slacks.py --flat $(VIEWS)/timing/slack_$(1)_without_crpr.txt \
		--signed $(VIEWS)/timing/slack_$(1).txt --model $(3)/slack_$(1).txt --groups $(PORT_GROUPS) \
		--differences flow/view_differences.txt --mode $(call scene_mode,$(1)) --corner $(call scene_corner,$(1)) \
		--out $(3)/liberty_$(1).txt
endef

# $(1) corner, $(2) SPEF, $(3) folder of the log
define check_parasitics
CHECK_CORNER=$(1) CHECK_SPEF=$(2) $(call layout_step,flow/check_spef.tcl) > $(3)/spef_$(1).log 2>&1; \
	status=$$?; grep "^check_spef" $(3)/spef_$(1).log | tail -n 5; exit $$status
endef

check_views: views timing_reports
	@mkdir -p $(VIEWS)/check
	$(PYTHON_EXE) flow/check_lef.py --lef $(VIEWS)/$(TOP).lef --gds $(VIEWS)/$(TOP).gds
	python3 flow/view_wrapper.py --netlist $(VIEWS)/$(TOP).v --out $(VIEWS)/check/$(TOP)_chip.v
	$(foreach scene,$(SCENES),$(call check_model,$(scene),$(VIEWS)/$(TOP)_$(scene).lib,$(VIEWS)/check)$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call check_parasitics,$(corner),$(VIEWS)/$(TOP)_$(corner).spef,$(VIEWS)/check)$(newline))

# Each check of the views must fail on a bad input: a LEF with one pin moved by 2 um, the fast
# model compared with the slow corner, and a SPEF without one loaded net. A check that passes, or
# fails for another reason, fails this target.
# $(1) name, $(2) the line that must appear, $(3) the commands
define expect_view_failure
	@if ( $(3) ) > $(VIEWS)/selftest/$(1).out 2>&1; then \
		echo "views_selftest: $(1) passed on a bad input"; exit 1; \
	elif ! grep -q -E "$(2)" $(VIEWS)/selftest/$(1).out; then \
		tail -n 20 $(VIEWS)/selftest/$(1).out; echo "views_selftest: $(1) failed for another reason"; exit 1; \
	else \
		echo "views_selftest: $(1) fails as it must: $$(grep -m 1 -E "$(2)" $(VIEWS)/selftest/$(1).out)"; \
	fi
endef

views_selftest: check_views
	@mkdir -p $(VIEWS)/selftest
	python3 flow/break_view.py lef_pin $(VIEWS)/$(TOP).lef $(VIEWS)/selftest/moved_pin.lef
	$(call expect_view_failure,lef_moved_pin,FAIL pin rc_in\[5\],\
		$(PYTHON_EXE) flow/check_lef.py --lef $(VIEWS)/selftest/moved_pin.lef --gds $(VIEWS)/$(TOP).gds)
	$(call expect_view_failure,liberty_wrong_corner,rc_out +setup .* FAIL,\
		$(call check_model,func_a_ss,$(VIEWS)/$(TOP)_func_a_ff.lib,$(VIEWS)/selftest))
	python3 flow/break_view.py spef_net $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/selftest/dropped_net.spef
	$(call expect_view_failure,spef_dropped_net,no parasitics on,\
		$(call check_parasitics,ss,$(VIEWS)/selftest/dropped_net.spef,$(VIEWS)/selftest))

# The SRAM path check must fail on a report without one macro and on a report with a cut line.
SRAM_SELFTEST := $(VIEWS)/selftest/sram_paths
sram_check = tclsh flow/sram_paths.tcl $(1) $(BUILD)/final/$(TOP).v "$(MODES)" $(1)/sram_paths.txt

sram_paths_selftest: $(VIEWS)/timing/sram_paths.txt
	@rm -rf $(SRAM_SELFTEST) && mkdir -p $(SRAM_SELFTEST)/missing_macro $(SRAM_SELFTEST)/cut_line \
		$(SRAM_SELFTEST)/excepted
	cp $(SRAM_PATHS) $(SRAM_SELFTEST)/missing_macro
	cp $(SRAM_PATHS) $(SRAM_SELFTEST)/cut_line
	cp $(SRAM_PATHS) $(SRAM_SELFTEST)/excepted
	grep -v -F 'u_store.word_slice[1].' $(VIEWS)/timing/sram_paths_func_b_ff.txt \
		> $(SRAM_SELFTEST)/missing_macro/sram_paths_func_b_ff.txt
	sed '5s/ [^ ]*$$//' $(VIEWS)/timing/sram_paths_shift_ss.txt > $(SRAM_SELFTEST)/cut_line/sram_paths_shift_ss.txt
	$(call expect_view_failure,sram_paths_missing_macro,FAIL .*missing u_store.word_slice.1.,\
		$(call sram_check,$(SRAM_SELFTEST)/missing_macro))
	$(call expect_view_failure,sram_paths_cut_line,FAIL .*line 5 unparsed,\
		$(call sram_check,$(SRAM_SELFTEST)/cut_line))
	sed -E '0,/read_data +hold +-?[0-9]+\.[0-9]+/s/(read_data +hold +)-?[0-9]+\.[0-9]+/\1excepted/' \
		$(VIEWS)/timing/sram_paths_func_a_ff.txt > $(SRAM_SELFTEST)/excepted/sram_paths_func_a_ff.txt
	$(call expect_view_failure,sram_paths_excepted,FAIL .*excepted outside shift-mode read data hold,\
		$(call sram_check,$(SRAM_SELFTEST)/excepted))

# The hand-off: GDS, views, timing reports, SRAM paths, clock report and switch-test logs at
# 75/50 and 90/50 MHz, each view and report checked
handoff: views_selftest sram_paths_selftest clock_report
	$(MAKE) --no-print-directory switch_test switch_test_90
	cp $(BUILD)/final/clock_report.txt $(BUILD)/checks/switch_test.log $(BUILD)/checks/switch_test_90.log $(VIEWS)/
	@echo "handoff: views, reports and logs in $(VIEWS)"

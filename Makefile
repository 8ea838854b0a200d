# Build of sumbawa_cal

include tools/tools.mk

TOP := sumbawa_cal
BUILD := build
KIT := $(BUILD)/kit
RTL_DIR := rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC_A := constraints/func_a.sdc
SDC_SYNTH := constraints/synthesis.sdc
MODES := func_a func_b shift capture
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_VIEWS := $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef $(KIT)/$(sram)_TT_1p8V_25C.lib)
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
CHECK_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(KIT)/$(sram).lef)
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/tools.mk

export BUILD_DIR := $(BUILD)
export KIT_DIR := $(KIT)

# The final layout comes from the metal-only change on the base layout (metal), or from the
# timing ECO of a build from this RTL (eco), as for the base itself.
FINAL_FROM := eco
BASE_BUILD := $(BUILD)/base

# Scan chains are stitched at placement, which is the base's in a metal-only change.
SCAN_CHAINS := $(if $(filter metal,$(FINAL_FROM)),$(BASE_BUILD),$(BUILD))/place/scan_chains.txt

.PHONY: synth floorplan place cts_trial report images congestion_map check ci runtimes FORCE

# A target whose recipe fails is removed, so that a later make never takes a layout that failed
# its checks for a finished one.
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts_trial: $(BUILD)/cts_trial/clock_figures.txt
report: $(BUILD)/report/timing_func_a.rpt
images: $(BUILD)/report/$(TOP)_floorplan.png $(BUILD)/report/$(TOP)_place.png
congestion_map: $(BUILD)/route/congestion.png

# Function sign-off, the flow through placement with its checks, equivalence of the placed
# netlist and early sign-off, closing with one line of counts
include ci.mk
ci: ci_run

# Content stamps
# A stage's stamp holds the sha256 of its inputs and is rewritten only when they change, so the
# stage runs again on new content, never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A step's log and wall time go beside its outputs.
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(BUILD)/$(1)/$(1).log; exit $$status; fi
endef

# SRAM views for synthesis and layout
$(KIT)/inputs.sha256: FORCE
	$(call stamp,flow/kit_views.py)

$(KIT_VIEWS) &: $(KIT)/inputs.sha256
	python3 flow/kit_views.py $(KIT)

# Synthesis
$(BUILD)/synth/inputs.sha256: FORCE | $(KIT_VIEWS)
	$(call stamp,tools/synth.tcl tools/tools.mk $(RTL) $(CONSTRAINTS) $(KIT_VIEWS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call run,synth,$(call synth_step,$(BUILD)/synth,$(SDC_SYNTH),$(KIT),$(RTL)))

# Floorplan, power grid and scan flops
$(BUILD)/floorplan/inputs.sha256: FORCE | $(BUILD)/synth/$(TOP).v
	$(call stamp,$(BUILD)/synth/$(TOP).v $(CONSTRAINTS) $(KIT_VIEWS) flow/floorplan.tcl flow/pdn.tcl \
		flow/scan.tcl $(FLOW_COMMON))

$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).def &: $(BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,$(call layout_step,flow/floorplan.tcl))

# Placement and scan chains
$(BUILD)/place/inputs.sha256: FORCE | $(BUILD)/floorplan/$(TOP).odb
	$(call stamp,$(BUILD)/floorplan/$(TOP).odb $(CONSTRAINTS) flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON))

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def &: $(BUILD)/place/inputs.sha256
	$(call run,place,$(call layout_step,flow/place.tcl))

# Trial clock tree
$(BUILD)/cts_trial/inputs.sha256: FORCE | $(BUILD)/place/$(TOP).odb
	$(call stamp,$(BUILD)/place/$(TOP).odb $(CONSTRAINTS) flow/cts_trial.tcl $(FLOW_COMMON))

$(BUILD)/cts_trial/clock_figures.txt: $(BUILD)/cts_trial/inputs.sha256
	$(call run,cts_trial,$(call layout_step,flow/cts_trial.tcl))
	@cat $@

# Timing and utilization of the placed design
$(BUILD)/report/inputs.sha256: FORCE | $(BUILD)/place/$(TOP).odb
	$(call stamp,$(BUILD)/place/$(TOP).odb $(CONSTRAINTS) flow/report.tcl $(FLOW_COMMON))

$(BUILD)/report/timing_func_a.rpt: $(BUILD)/report/inputs.sha256
	$(call run,report,$(call layout_step,flow/report.tcl))
	@head -n 3 $@
	@cat $(BUILD)/report/utilization.rpt

# Pictures, 2400 pixels wide unless IMAGE_WIDTH says otherwise (900 for the run records)
IMAGE_WIDTH ?= 2400
$(BUILD)/report/$(TOP)_%.png: $(BUILD)/%/$(TOP).def flow/image.tcl flow/settings.tcl
	@mkdir -p $(BUILD)/report
	IMAGE_STAGE=$* IMAGE_WIDTH=$(IMAGE_WIDTH) $(call image_step,flow/image.tcl) > $(BUILD)/report/image_$*.log 2>&1 \
		|| (tail -n 20 $(BUILD)/report/image_$*.log; exit 1)

# Global-route overflow over the floorplan
$(BUILD)/route/congestion.png: $(BUILD)/route/$(TOP).def flow/congestion_map.py
	python3 flow/congestion_map.py --def $< $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef) \
		--report $(BUILD)/route/congestion.rpt --out $@

# Checks of the placed design
# Each mode's constraints must time every endpoint and match what they name, every macro must be
# legal and every supply pin on the grid; then the floorplan and scan plan are checked, and the
# floorplan check is shown to fail on broken copies of the design.
check: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/check
	@status=0; for mode in $(MODES); do \
		CHECK_MODE=$$mode $(call layout_step,flow/check_placed.tcl) > $(BUILD)/check/$$mode.log 2>&1 \
			|| { grep -E '^FAIL|^Error' $(BUILD)/check/$$mode.log; status=1; }; \
		if grep -E '$(unmatched_constraint)' $(BUILD)/check/$$mode.log; then \
			echo "FAIL $$mode: a constraint matches nothing"; status=1; fi; \
		grep -h '^check_placed' $(BUILD)/check/$$mode.log; \
	done; exit $$status
	python3 tests/flow/test_check_floorplan.py
	python3 flow/check_floorplan.py $(BUILD)/place/$(TOP).def --settings flow/settings.tcl \
		--floorplan $(BUILD)/floorplan/$(TOP).def \
		$(foreach lef,$(CHECK_LEFS),--lef $(lef))

runtimes:
	@cat $(BUILD)/*/runtime.txt

include tests/checks.mk
include flow/backend.mk
include flow/metal.mk
include flow/power.mk
include flow/buffers.mk

# Worst setup paths of the functional modes at ss, on the sign-off's own extraction
WORST_PATHS_SPEF := $(BUILD)/signoff/$(TOP)/parasitics/ss_100C_1v60.spef

.PHONY: worst_paths
worst_paths: $(BUILD)/final/$(TOP).def
	@test -f $(WORST_PATHS_SPEF) || { echo "worst_paths: no sign-off extraction at $(WORST_PATHS_SPEF)"; exit 1; }
	@mkdir -p $(BUILD)/report
	@for mode in func_a func_b; do \
		WORST_PATHS_MODE=$$mode WORST_PATHS_SPEF=$(WORST_PATHS_SPEF) $(call layout_step,flow/worst_paths.tcl) \
			> $(BUILD)/report/worst_paths_$$mode.log 2>&1 || { tail -n 20 $(BUILD)/report/worst_paths_$$mode.log; exit 1; }; \
		python3 flow/path_table.py $(BUILD)/report/worst_paths_$${mode}_ss.rpt > $(BUILD)/report/worst_paths_$${mode}_ss.txt \
			|| exit 1; \
		echo "$$mode at ss:"; cat $(BUILD)/report/worst_paths_$${mode}_ss.txt; \
	done

# Setup endpoints of func_a by path class and unit, on a routed layout and its extraction at ss
# (by default this build's final layout; GRADE_LAYOUT and GRADE_SPEF may name another release's),
# under the present constraints. Endpoints below GRADE_SLACK ns are listed.
GRADE_LAYOUT ?= $(BUILD)/final
GRADE_SPEF ?= $(GRADE_LAYOUT)/$(TOP)_ss.spef
GRADE_SLACK ?= 0.0

.PHONY: grade_paths
grade_paths: $(KIT_VIEWS)
	@mkdir -p $(BUILD)/report
	GRADE_DEF=$(GRADE_LAYOUT)/$(TOP).def GRADE_SPEF=$(GRADE_SPEF) GRADE_SLACK=$(GRADE_SLACK) \
		GRADE_OUT=$(BUILD)/report/grade_paths.tsv $(call layout_step,flow/grade_paths.tcl) \
		> $(BUILD)/report/grade_paths.log 2>&1 || { tail -n 20 $(BUILD)/report/grade_paths.log; exit 1; }
	python3 flow/grade_table.py $(BUILD)/report/grade_paths.tsv > $(BUILD)/report/grade_paths.txt
	@head -n 20 $(BUILD)/report/grade_paths.txt

# Sign-off
# Everything from synthesis to GDS and the hand-off views, the project's own checks and the whole
# sign-off on that layout. Every part runs even when an earlier one fails, and the target passes
# only if all of them pass and the verdict is SIGNOFF PASS. SIGNOFF_ARGS can add --record. The
# worst paths, the power tables and the hold buffers by cause are then read off the sign-off's own
# reports.
SIGNOFF_ARGS ?=
# A metal-only change builds and checks the base first, and proves the changed netlist equal
# to the RTL.
SIGNOFF_PARTS := $(if $(filter metal,$(FINAL_FROM)),base base_check base_signoff,check) final gds \
	$(if $(filter metal,$(FINAL_FROM)),metal_equiv) handoff xcheck scan_shift scan_capture reset_race checks_selftest gate_duty power_selftest \
	hold_buffers_selftest release_equiv

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff_logs
	@status=0; failed=""; \
	for part in $(SIGNOFF_PARTS); do \
		echo "signoff: $$part"; \
		if $(MAKE) --no-print-directory $$part SCAN_STAGE=final > $(BUILD)/signoff_logs/$$part.log 2>&1; then \
			echo "signoff: $$part passed"; \
		else \
			tail -n 15 $(BUILD)/signoff_logs/$$part.log; status=1; failed="$$failed $$part"; \
		fi; \
	done; \
	echo "signoff: signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)"; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) > $(BUILD)/signoff_logs/signoff_run.log 2>&1; \
	grep -E "^(PASS|FAIL|ERROR|OPEN) " $(BUILD)/signoff_logs/signoff_run.log; \
	tail -n 1 $(BUILD)/signoff_logs/signoff_run.log; \
	tail -n 1 $(BUILD)/signoff_logs/signoff_run.log | grep -q "^SIGNOFF PASS" || { status=1; failed="$$failed signoff_run"; }; \
	for report in worst_paths power_tables hold_buffers capture_report $(if $(filter metal,$(FINAL_FROM)),metal_paths); do \
		$(MAKE) --no-print-directory $$report > $(BUILD)/signoff_logs/$$report.log 2>&1 \
			|| { tail -n 5 $(BUILD)/signoff_logs/$$report.log; status=1; failed="$$failed $$report"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every part passed and SIGNOFF PASS"; \
	else echo "make signoff: failed:$$failed"; fi; \
	exit $$status

# Clock trees, routing, the final layout and the hand-off views, included by the Makefile

BACKEND_COMMON := $(FLOW_COMMON) flow/scenes.tcl
VIEW_CORNERS := ss tt ff
SRAM_GDS := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
HANDOFF := $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(TOP)_$(mode).sdc) $(TOP).gds

.PHONY: cts route eco final gds views clock_report

cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
views: $(BUILD)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) \
	$(foreach file,$(HANDOFF),$(BUILD)/views/$(file))
clock_report: $(BUILD)/final/clock_report.txt

# Clock trees and timing repair at both corners
$(BUILD)/cts/inputs.sha256: FORCE | $(BUILD)/place/$(TOP).odb
	$(call stamp,$(BUILD)/place/$(TOP).odb $(CONSTRAINTS) flow/cts.tcl $(BACKEND_COMMON))

$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def &: $(BUILD)/cts/inputs.sha256
	$(call run,cts,$(call layout_step,flow/cts.tcl))
	@cat $(BUILD)/cts/timing.txt

# Global and detailed routing, antennas and fill
$(BUILD)/route/inputs.sha256: FORCE | $(BUILD)/cts/$(TOP).odb
	$(call stamp,$(BUILD)/cts/$(TOP).odb $(CONSTRAINTS) flow/route.tcl $(BACKEND_COMMON))

$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def &: $(BUILD)/route/inputs.sha256
	$(call run,route,$(call layout_step,flow/route.tcl))
	@grep -h -E "GRT-9016|GRT-9011|DRT-0199" $(BUILD)/route/route.log | tail -n 3

# Timing ECO on extracted parasitics, where the routed design misses
$(BUILD)/eco/inputs.sha256: FORCE | $(BUILD)/route/$(TOP).odb
	$(call stamp,$(BUILD)/route/$(TOP).odb $(CONSTRAINTS) flow/eco.tcl $(BACKEND_COMMON))

$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def &: $(BUILD)/eco/inputs.sha256
	$(call run,eco,$(call layout_step,flow/eco.tcl))
	@cat $(BUILD)/eco/timing.txt

# Final database, DEF, netlist, parasitics and constraints
FINAL_FILES := $(foreach ext,odb def v,$(BUILD)/final/$(TOP).$(ext)) \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(BUILD)/final/$(TOP)_$(mode).sdc)

$(BUILD)/final/inputs.sha256: FORCE | $(BUILD)/eco/$(TOP).odb
	$(call stamp,$(BUILD)/eco/$(TOP).odb $(CONSTRAINTS) flow/finish.tcl $(BACKEND_COMMON))

$(FINAL_FILES) &: $(BUILD)/final/inputs.sha256
	$(call run,final,$(call layout_step,flow/finish.tcl))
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

# Hand-off views: a timing model per corner, each in a session of its own, and the abstract
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP)_%.spef flow/views.tcl $(CONSTRAINTS) \
		flow/settings.tcl
	@mkdir -p $(BUILD)/views
	VIEW_CORNER=$* $(call layout_step,flow/views.tcl) > $(BUILD)/views/views_$*.log 2>&1 \
		|| (tail -n 20 $(BUILD)/views/views_$*.log; exit 1)

$(BUILD)/views/$(TOP).lef: $(BUILD)/views/$(TOP)_ss.lib
	@test -f $@

$(BUILD)/views/%: $(BUILD)/final/%
	@mkdir -p $(BUILD)/views
	ln -f $< $@

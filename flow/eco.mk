# Logic patch of a functional ECO on the base layout's spare cells, included by the Makefile

ECO_DIR := $(BUILD)/eco
ECO_SYNTH := $(BUILD)/eco_synth
ECO_BASE ?= $(BUILD)/final/$(TOP).v
ECO_BASE_DEF ?= $(wildcard $(BUILD)/final/$(TOP).def)
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)

.PHONY: eco_patch

# New RTL
# ECO_RTL_DIR may name a folder of the new RTL. By default it is a copy of rtl/ with the patches
# in eco/ applied, each made by git diff from the top of the repository.
ECO_RTL_DIR ?= $(BUILD)/eco_rtl
ECO_RTL_READY :=
ifeq ($(ECO_RTL_DIR),$(BUILD)/eco_rtl)
ECO_RTL_READY := $(BUILD)/eco_rtl/ready

$(BUILD)/eco_rtl/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(sort $(wildcard eco/*.patch)))

$(ECO_RTL_READY): $(BUILD)/eco_rtl/inputs.sha256
	rm -f $(BUILD)/eco_rtl/*.sv
	cp $(RTL) $(BUILD)/eco_rtl/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -s -p2 -d $(BUILD)/eco_rtl < $$patch || exit 1; done
	touch $@
endif

# Synthesis of the new RTL
$(ECO_SYNTH)/inputs.sha256: FORCE | $(KIT_VIEWS) $(ECO_RTL_READY)
	$(call stamp,tools/synth.tcl tools/tools.mk $(ECO_RTL_DIR)/*.sv $(CONSTRAINTS) $(KIT_VIEWS))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha256
	$(call run,eco_synth,$(call synth_step,$(ECO_SYNTH),$(SDC_SYNTH),$(KIT),$(ECO_RTL_DIR)/*.sv))

# Patch and its proof
# The patched base must prove equal to the new RTL, and the same patch with two pins of one gate
# swapped must not.
eco_patch: $(ECO_SYNTH)/$(TOP).v
	@test -f $(ECO_BASE) || { echo "eco_patch: no base netlist $(ECO_BASE)"; exit 1; }
	python3 flow/eco_patch.py --base $(ECO_BASE) --new $(ECO_SYNTH)/$(TOP).v \
		$(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(if $(ECO_BASE_DEF),--spare-def $(ECO_BASE_DEF)) \
		--map-command "$(eco_map_step)" --bad-patch --out $(ECO_DIR)
	$(call equiv_step,$(ECO_DIR)/proof,$(ECO_DIR)/patched.v,$(ECO_SYNTH)/stages,$(KIT),$(ECO_RTL_DIR)/*.sv)
	@if $(call equiv_step,$(ECO_DIR)/proof_bad,$(ECO_DIR)/patched_bad.v,$(ECO_SYNTH)/stages,$(KIT),$(ECO_RTL_DIR)/*.sv); \
	then echo "eco_patch: the patch with swapped pins was proved too"; exit 1; \
	else echo "eco_patch: the patch with swapped pins failed its proof"; fi

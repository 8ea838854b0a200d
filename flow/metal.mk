# Release by a change in metal only, included by the Makefile
# The base layout is built in a folder of its own from the RTL of BASE_COMMIT, taken from the
# repository's history and checked against base_rtl.sha256. The change goes onto its spare
# cells and becomes the final layout.

BASE_COMMIT := 5c25a64207ba80629b6b96af8ffcbfa5d6ed47e3
BASE_RTL := $(BASE_BUILD)/rtl
METAL := $(BUILD)/metal

.PHONY: base base_check metal_equiv

$(BASE_BUILD)/rtl.sha256: flow/base_rtl.sha256
	@rm -rf $(BASE_RTL)
	@mkdir -p $(BASE_BUILD)
	git archive $(BASE_COMMIT) rtl | tar -x -C $(BASE_BUILD)
	cd $(BASE_BUILD) && sha256sum --check --quiet $(CURDIR)/flow/base_rtl.sha256
	@test "$$(ls $(BASE_RTL) | wc -l)" -eq "$$(wc -l < flow/base_rtl.sha256)" \
		|| { echo "base: $(BASE_RTL) holds files that base_rtl.sha256 does not list"; exit 1; }
	cp flow/base_rtl.sha256 $@

# The base layout to GDS, and the checks of its placement
base: $(BASE_BUILD)/rtl.sha256
	$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) RTL_DIR=$(BASE_RTL) FINAL_FROM=eco final gds

base_check: base
	$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) RTL_DIR=$(BASE_RTL) FINAL_FROM=eco check

# The change: patch from the new synthesis, spares wired, changed nets routed with every other
# net held, and the routes spliced into the base. A spare whose pin other wires shut in, or
# that stands by a violation the route left, is passed over in the next try.
METAL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)
METAL_SCRIPTS := flow/eco_patch.py flow/metal_patch.py flow/metal_eco.tcl flow/metal_def.py \
	flow/metal_route.tcl flow/metal_load.tcl flow/metal_masks.py

$(METAL)/inputs.sha256: FORCE | base $(BUILD)/synth/$(TOP).v
	$(call stamp,$(BASE_BUILD)/final/$(TOP).def $(BASE_BUILD)/final/$(TOP).v $(BUILD)/synth/$(TOP).v \
		$(METAL_SCRIPTS) tools/eco_map.tcl $(FLOW_COMMON))

$(METAL)/$(TOP).odb: $(METAL)/inputs.sha256
	@mkdir -p $(METAL)
	@echo "metal: logic patch from $(BUILD)/synth/$(TOP).v onto $(BASE_BUILD)/final/$(TOP).v"
	@python3 flow/eco_patch.py --base $(BASE_BUILD)/final/$(TOP).v --new $(BUILD)/synth/$(TOP).v \
		$(foreach lib,$(METAL_LIBERTY),--liberty $(lib)) --spare-def $(BASE_BUILD)/final/$(TOP).def \
		--map-command "$(eco_map_step)" --bad-patch --out $(METAL)/patch > $(METAL)/patch.log 2>&1 \
		|| { tail -n 20 $(METAL)/patch.log; exit 1; }
	@grep -E "^(register|patch|bad patch)" $(METAL)/patch.log
	python3 flow/metal_patch.py $(METAL)/patch/patch.json --out $(METAL)/patch.tcl
	@rm -f $(METAL)/spares_blocked.txt && touch $(METAL)/spares_blocked.txt
	@echo "metal: spares wired and the changed nets routed, every other net held"
	@for try in 1 2 3 4 5 6 7 8; do \
		METAL_WORK=$(METAL) METAL_BASE=$(BASE_BUILD)/final/$(TOP).odb $(call layout_step,flow/metal_eco.tcl) \
			> $(METAL)/eco_$$try.log 2>&1 || { tail -n 5 $(METAL)/eco_$$try.log; exit 1; }; \
		python3 flow/metal_def.py hold --def $(METAL)/patched.def --tech-lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
			--nets $(METAL)/changed_nets.txt --out $(METAL)/held.def || exit 1; \
		rm -f $(METAL)/drc.rpt $(METAL)/antenna.rpt; \
		if METAL_WORK=$(METAL) $(call layout_step,flow/metal_route.tcl) > $(METAL)/route_$$try.log 2>&1; then \
			if ! grep -q "violation type" $(METAL)/drc.rpt && ! grep -q "VIOLATED" $(METAL)/antenna.rpt; then \
				grep -h "^metal" $(METAL)/eco_$$try.log; echo "metal: routed clean in try $$try"; break; \
			fi; \
			python3 flow/metal_def.py crowded --def $(METAL)/patched.def --drc $(METAL)/drc.rpt \
				--antenna $(METAL)/antenna.rpt --used $(METAL)/spares_used.txt > $(METAL)/passed_over.txt; \
		else \
			sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $(METAL)/route_$$try.log > $(METAL)/passed_over.txt; \
		fi; \
		test -s $(METAL)/passed_over.txt || { tail -n 5 $(METAL)/route_$$try.log; exit 1; }; \
		echo "metal: try $$try left violations or shut-in pins at" $$(cat $(METAL)/passed_over.txt); \
		cat $(METAL)/passed_over.txt >> $(METAL)/spares_blocked.txt; \
		test $$try -lt 8 || exit 1; \
	done
	python3 flow/metal_def.py splice --def $(METAL)/patched.def --routed $(METAL)/routed.def \
		--nets $(METAL)/changed_nets.txt --out $(METAL)/$(TOP).def
	python3 flow/metal_masks.py --base $(BASE_BUILD)/final/$(TOP).def --changed $(METAL)/$(TOP).def \
		--nets $(METAL)/changed_nets.txt | tee $(METAL)/masks.txt
	@METAL_WORK=$(METAL) $(call layout_step,flow/metal_load.tcl) > $(METAL)/load.log 2>&1 \
		|| { tail -n 20 $(METAL)/load.log; exit 1; }
	@grep -h "^metal" $(METAL)/load.log

# The changed netlist against the new RTL, with the strict equivalence job, which must also
# refuse the patch with two pins of one gate swapped
metal_equiv: $(BUILD)/final/$(TOP).v $(BUILD)/synth/$(TOP).v
	$(call equiv_step,$(METAL)/equiv,$(BUILD)/final/$(TOP).v,$(BUILD)/synth/stages,$(KIT),$(RTL))
	@if $(call equiv_step,$(METAL)/equiv_bad,$(METAL)/patch/patched_bad.v,$(BUILD)/synth/stages,$(KIT),$(RTL)) \
		> $(METAL)/equiv_bad.log 2>&1; then \
		echo "metal_equiv: the patch with swapped pins was proved too"; exit 1; \
	elif grep -q "NOT-EQUIVALENT" $(METAL)/equiv_bad.log; then \
		echo "metal_equiv: the patch with swapped pins fails as it must"; \
	else tail -n 5 $(METAL)/equiv_bad.log; echo "metal_equiv: the bad patch failed for another reason"; exit 1; fi

# Worst setup (ss) and hold (ff) paths through the used spares, on the sign-off's extraction

.PHONY: metal_paths
metal_paths: $(BUILD)/final/$(TOP).def
	@for corner in ss ff; do \
		spef=$(BUILD)/signoff/$(TOP)/parasitics/$$( [ $$corner = ss ] && echo ss_100C_1v60 || echo ff_n40C_1v95 ).spef; \
		test -f $$spef || { echo "metal_paths: no sign-off extraction at $$spef"; exit 1; }; \
		for mode in func_a func_b; do \
			METAL_PATHS_MODE=$$mode METAL_PATHS_CORNER=$$corner METAL_PATHS_SPEF=$$spef \
				$(call layout_step,flow/metal_paths.tcl) > $(BUILD)/report/metal_paths_$${mode}_$$corner.log 2>&1 \
				|| { tail -n 20 $(BUILD)/report/metal_paths_$${mode}_$$corner.log; exit 1; }; \
			python3 flow/path_table.py $(BUILD)/report/metal_paths_$${mode}_$$corner.rpt \
				> $(BUILD)/report/metal_paths_$${mode}_$$corner.txt || exit 1; \
			echo "$$mode at $$corner:"; cat $(BUILD)/report/metal_paths_$${mode}_$$corner.txt; \
		done; \
	done

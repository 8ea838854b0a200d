# Release by a change in metal only, included by the Makefile
# The base layout is built in a folder of its own from the RTL of BASE_COMMIT, taken from the
# repository's history and checked against base_rtl.sha256. The change goes onto its spare
# cells and becomes the final layout.

# Release 1.3's RTL (run r25); 1.2's base was 46bbc4c6b6df0316930d32158bafa8dc6698add7, which the
# flow of commit 5b8ac53 rebuilds.
BASE_COMMIT := 97a3e76be042a85c40acb051b720a0f0977287e5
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
# A release in metal keeps the base's masks, so the rebuilt base must be the layout that was
# signed off: its DEF is held to base_layout.sha256, which base_hash writes.
base: $(BASE_BUILD)/rtl.sha256
	$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) RTL_DIR=$(BASE_RTL) FINAL_FROM=eco final gds
	cd $(BASE_BUILD)/final && sha256sum --check --quiet $(CURDIR)/flow/base_layout.sha256 \
		|| { echo "base: the rebuilt base layout is not the one whose masks the release keeps"; exit 1; }

.PHONY: base_hash
base_hash:
	cd $(BASE_BUILD)/final && sha256sum $(TOP).def > $(CURDIR)/flow/base_layout.sha256

base_check: base
	$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) RTL_DIR=$(BASE_RTL) FINAL_FROM=eco check

# The change: patch from the new synthesis, placed on spares, changed nets routed with every
# other net held, the routes spliced into the base, and the result extracted and judged. A spare
# whose pin other wires shut in, that stands by a violation the route left, or that drives or
# loads a changed net over a slew, load or fanout limit is passed over in the next try.
METAL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)
METAL_SCRIPTS := flow/eco_patch.py flow/metal_patch.py flow/spare_reach.py flow/metal_eco.tcl flow/metal_def.py \
	flow/metal_route.tcl flow/metal_load.tcl flow/metal_electrical.tcl flow/metal_masks.py
METAL_TRIES := 8

# Wire estimates of the placement, before routing: the slew target is the specification's 0.5 ns
# at the judge's margin of 0.9, at an input slew of 0.3 ns, with 0.2 fF of routed wire a um (met1
# to met3 with their neighbours), 10 fF for a net's loads and 2.5 fF for one more pin.
METAL_WIRE := --slew 0.45 --input-slew 0.3 --wire-cap 0.2 --load-cap 10
METAL_FROZEN := via3 met4 via4 met5
# Routed nets of the change ran up to 1.17 times their half perimeter (release 1.1, first try).
METAL_PLACE := $(METAL_WIRE) --pin-cap 2.5 --slew-growth 0.03 --cluster-limit 14 --frozen $(METAL_FROZEN) --detour 1.2
METAL_SPARE_TYPES := nand2_2 nor2_2 inv_2 a21oi_2 o21ai_2 a22oi_2 mux2_2 xor2_2 nand3_2 nor3_2 sdfrtp_2 buf_8 buf_4

$(METAL)/inputs.sha256: FORCE | base $(BUILD)/synth/$(TOP).v
	$(call stamp,$(BASE_BUILD)/final/$(TOP).def $(BASE_BUILD)/final/$(TOP).v $(BUILD)/synth/$(TOP).v \
		$(METAL_SCRIPTS) flow/metal.mk tools/eco_map.tcl tools/eco_points.sh $(FLOW_COMMON))

$(METAL)/$(TOP).odb: $(METAL)/inputs.sha256
	@mkdir -p $(METAL)
	python3 flow/spare_reach.py --liberty $(firstword $(METAL_LIBERTY)) $(METAL_WIRE) \
		$(addprefix sky130_fd_sc_hd__,$(METAL_SPARE_TYPES)) > $(METAL)/reach.txt
	@echo "metal: logic patch from $(BUILD)/synth/$(TOP).v onto $(BASE_BUILD)/final/$(TOP).v"
	@python3 flow/eco_patch.py --base $(BASE_BUILD)/final/$(TOP).v --new $(BUILD)/synth/$(TOP).v \
		$(foreach lib,$(METAL_LIBERTY),--liberty $(lib)) --spare-def $(BASE_BUILD)/final/$(TOP).def \
		--map-command "$(eco_map_step)" --changed-command "$(eco_changed_step)" --prove-command "$(eco_prove_step)" \
		--cluster-gates 14 --frozen $(METAL_FROZEN) $(METAL_WIRE) --pin-cap 2.5 --slew-growth 0.03 --tap-reach 60 \
		--bad-patch --out $(METAL)/patch > $(METAL)/patch.log 2>&1 \
		|| { tail -n 20 $(METAL)/patch.log; exit 1; }
	@grep -E "^(frozen|weak|compared|register|difference|new register|local form|mapped|patch|taps|bad patch)" $(METAL)/patch.log
	@rm -f $(METAL)/spares_blocked.txt $(METAL)/buffer_taps.txt && touch $(METAL)/spares_blocked.txt $(METAL)/buffer_taps.txt
	@echo "metal: spares wired and the changed nets routed, every other net held"
	@for try in $$(seq 1 $(METAL_TRIES)); do \
		python3 flow/metal_patch.py $(METAL)/patch/patch.json --def $(BASE_BUILD)/final/$(TOP).def \
			--liberty $(firstword $(METAL_LIBERTY)) $(METAL_PLACE) --blocked $(METAL)/spares_blocked.txt --buffer-taps $(METAL)/buffer_taps.txt \
			--out $(METAL)/patch.tcl --report $(METAL)/placement_$$try.txt || exit 1; \
		METAL_WORK=$(METAL) METAL_BASE=$(BASE_BUILD)/final/$(TOP).odb $(call layout_step,flow/metal_eco.tcl) \
			> $(METAL)/eco_$$try.log 2>&1 || { tail -n 5 $(METAL)/eco_$$try.log; exit 1; }; \
		python3 flow/metal_def.py hold --def $(METAL)/patched.def --tech-lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
			--nets $(METAL)/changed_nets.txt --out $(METAL)/held.def || exit 1; \
		rm -f $(METAL)/drc.rpt $(METAL)/antenna.rpt $(METAL)/passed_over.txt $(METAL)/electrical_taps.txt; \
		if METAL_WORK=$(METAL) $(call layout_step,flow/metal_route.tcl) > $(METAL)/route_$$try.log 2>&1; then \
			test -f $(METAL)/drc.rpt -a -f $(METAL)/antenna.rpt \
				|| { echo "metal: try $$try wrote no DRC or antenna report"; exit 1; }; \
			if ! grep -q "violation type" $(METAL)/drc.rpt && ! grep -q "VIOLATED" $(METAL)/antenna.rpt; then \
				python3 flow/metal_def.py splice --def $(METAL)/patched.def --routed $(METAL)/routed.def \
					--nets $(METAL)/changed_nets.txt --out $(METAL)/$(TOP).def || exit 1; \
				METAL_WORK=$(METAL) $(call layout_step,flow/metal_load.tcl) > $(METAL)/load.log 2>&1 \
					|| { tail -n 20 $(METAL)/load.log; exit 1; }; \
				grep -q "^metal: 0 wiring faults" $(METAL)/load.log \
					|| { grep "^metal" $(METAL)/load.log; echo "metal: the spliced layout has wiring faults"; exit 1; }; \
				METAL_WORK=$(METAL) $(call layout_step,flow/metal_electrical.tcl) > $(METAL)/electrical_$$try.log 2>&1 \
					|| { tail -n 20 $(METAL)/electrical_$$try.log; exit 1; }; \
				cp $(METAL)/electrical.txt $(METAL)/electrical_$$try.txt; \
				grep -h "^metal:" $(METAL)/eco_$$try.log $(METAL)/electrical_$$try.log; \
				if grep -q "^metal: electrical 0 of" $(METAL)/electrical_$$try.log; then \
					echo "metal: routed clean and within the limits in try $$try"; break; \
				fi; \
				over=$$(sed -n 's/^metal: electrical \([0-9]*\) of.*/\1/p' $(METAL)/electrical_$$try.log); \
				if [ -n "$$last_over" ] && [ "$$over" -ge "$$last_over" ]; then \
					echo "metal: try $$try left $$over nets over a limit, no fewer than the try before"; exit 1; \
				fi; \
				last_over=$$over; \
				cp $(METAL)/electrical_spares.txt $(METAL)/passed_over.txt; \
				cat $(METAL)/electrical_taps.txt >> $(METAL)/buffer_taps.txt; \
			else \
				python3 flow/metal_def.py crowded --def $(METAL)/patched.def --drc $(METAL)/drc.rpt \
					--antenna $(METAL)/antenna.rpt --used $(METAL)/spares_used.txt > $(METAL)/passed_over.txt; \
			fi; \
		else \
			sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $(METAL)/route_$$try.log > $(METAL)/passed_over.txt; \
		fi; \
		test -s $(METAL)/passed_over.txt -o -s $(METAL)/electrical_taps.txt \
			|| { echo "metal: try $$try failed with no spare to pass over"; tail -n 5 $(METAL)/route_$$try.log; exit 1; }; \
		echo "metal: try $$try left violations, shut-in pins or nets over a limit at" $$(cat $(METAL)/passed_over.txt) \
			$$(sed 's/^/buffer for /' $(METAL)/electrical_taps.txt 2>/dev/null); \
		cat $(METAL)/passed_over.txt >> $(METAL)/spares_blocked.txt; \
		test $$try -lt $(METAL_TRIES) || { echo "metal: no try of $(METAL_TRIES) passed"; exit 1; }; \
	done
	python3 flow/metal_masks.py --base $(BASE_BUILD)/final/$(TOP).def --changed $(METAL)/$(TOP).def \
		--nets $(METAL)/changed_nets.txt --frozen $(METAL_FROZEN) > $(METAL)/masks.txt; \
		status=$$?; cat $(METAL)/masks.txt; exit $$status
	@grep -h "^metal:" $(METAL)/load.log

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

# Sign-off of the base layout
# The base's masks are made once and kept by every change in metal, so its layout is judged on
# its own by the sign-off's checks of the layout. Function, bench and equivalence belong to the
# base's RTL, which base_rtl.sha256 holds to the RTL signed off in run r25, and the frozen check
# belongs to the change, so those are left to the release's own sign-off. Power and drop run the
# workload of the present testbench on the layout's netlist, which reads the new ID, so they are
# judged on the release's layout, whose grid and cells are the base's.
BASE_SIGNOFF_CHECKS := placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: base_signoff
# The configuration names the SRAM views and the present synthesis, which must exist.
base_signoff: base $(KIT_VIEWS) $(BUILD)/synth/$(TOP).v
	@signoff run signoff/$(TOP).toml -D layout=$(BASE_BUILD)/final --only $(BASE_SIGNOFF_CHECKS) -j 4 \
		--out $(BASE_BUILD)/signoff > $(BASE_BUILD)/signoff.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|ERROR|OPEN) " $(BASE_BUILD)/signoff.log; tail -n 1 $(BASE_BUILD)/signoff.log; \
	if [ $$status -ne 0 ] || grep -q -E "^(FAIL|ERROR|OPEN) " $(BASE_BUILD)/signoff.log \
		|| [ $$(grep -c "^PASS " $(BASE_BUILD)/signoff.log) -ne $$(echo $(BASE_SIGNOFF_CHECKS) | tr , '\n' | wc -l) ]; then \
		echo "base_signoff: not every check of the base layout passed"; exit 1; fi

# Tools of the flow and the command line of each step, included by the Makefile

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
VIEWER := openroad

SYNTH_THREADS := 8
LAYOUT_THREADS := 8

# Synthesis: output folder, constraints, SRAM views, RTL
synth_step = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4)

# A layout stage: one Tcl script of OpenROAD commands
layout_step = $(LAYOUT) -no_splash -threads $(LAYOUT_THREADS) -exit $(1)

# The layout tool's tree builder spends skew on timing unless a limit bounds it. The trial tree
# keeps it to half the cal_clk skew limit.
export CTS_ARGS := -max_skew 0.3

# Equivalence with the RTL: work folder, netlist, synthesis stages, SRAM views, RTL
equiv_step = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# ECO cone mapped onto spare cell types: append output netlist, cone, Liberty, cell names
eco_map_step = $(SYNTHESIS) tools/eco_map.tcl

# ECO points of the new netlist against the base: work folder, new netlist, base netlist, list
eco_changed_step = tools/eco_points.sh changed

# ECO cut points proved: work folder, golden module, candidate module, top, list of differing outputs
eco_prove_step = tools/eco_points.sh prove

# Pictures: the layout tool draws none, so OpenROAD renders a DEF
image_step = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit $(1)

# Log lines of a layout run that mark a constraint that matches nothing
unmatched_constraint := STA-0349|STA-0363|STA-0366|STA-0471|STA-9730

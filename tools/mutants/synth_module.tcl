# Synthesis of one module for a mutant proof
# gatesyn tools/mutants/synth_module.tcl TOP NETLIST RTL_FILES...

lassign $argv top netlist
set rtl_files [lrange $argv 2 end]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count 4
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Registers keep their names and polarity, as in the design's own synthesis, so that the proof
# can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
synthesize
write_netlist $netlist

# Synthesis of one unit, or of the block around black boxes, for the proof against a release
# gatesyn tools/release_synth.tcl TOP NETLIST STAGES_DIR KIT_DIR BOXES PARAMETERS RTL_FILES...

lassign $argv top netlist stages_dir kit_dir boxes parameters
set rtl_files [lrange $argv 6 end]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count 4

# Libraries
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $kit_dir/${sram}_TT_1p8V_25C.lib
}

# Cells kept out of the netlist
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# Register handling of the block's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A box is named by its parameters, as the reference names it.
foreach box $boxes {
    read_rtl -blackbox $box
}
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -boxes_by_parameters -top $top {*}$rtl_files

synthesize -stages $stages_dir
write_netlist $netlist

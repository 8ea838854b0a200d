# Synthesis of sumbawa_cal at ss_100C_1v60
# gatesyn tools/synth.tcl OUT_DIR SDC KIT_DIR RTL_FILES...

lassign $argv out_dir sdc_file kit_dir
set rtl_files [lrange $argv 3 end]
set top sumbawa_cal
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count 8

# Libraries
# The SRAM views come last, since the first Liberty file sets the units. They are the run-time
# copies without the 0.04 ns slew limit on address and mask pins, which no cell can meet.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $kit_dir/${sram}_TT_1p8V_25C.lib
}

# Wire estimate from the process
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef -library $kit_dir/$sram.lef
}

# Cells kept out of the netlist
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# Register handling
# Registers keep their names and are neither merged nor inverted, so that the equivalence and
# RTL checks can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files

# The metal revision's tie cells stay as placed, one for each bit, and their outputs are not
# taken as constants.
set_dont_touch [get_cells -hierarchical *u_revision*u_tie]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
write_netlist $out_dir/$top.v

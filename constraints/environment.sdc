# Port drivers and loads, derates and slew limit of every mode

# Ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Slew limit
# The SRAMs' Liberty limits their address and mask pins to 0.04 ns, which no cell meets. The flow
# reads a copy without that limit, and those pins are held to this one, the 0.5 ns that the same
# Liberty gives the macros' other inputs.
set_max_transition 0.5 [current_design]

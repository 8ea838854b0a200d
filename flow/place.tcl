# Placement of sumbawa_cal

source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
source flow/spares.tcl
set_thread_count $thread_count
set out_dir $build_dir/place
file mkdir $out_dir

load_stage floorplan $sdc_func_a

# conb_1 next to some cells breaks npc.2, so it gets a site of room on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_pad_sites -right $place_pad_sites

# Global placement
global_placement -density $place_density -timing_driven
write_db $out_dir/${top}_global.odb

# Spare cells, placed by the legalizer at their cluster centres
# The clusters go in before the chains are stitched, so that their flops join the chains.
spare_insert $spare_clusters $spare_cells $spare_tie $spare_row_width

# Scan chains by location
scan_stitch_chains $scan_chain_count $lockup_master $scan_out_buffer $scan_column_width \
    $out_dir/scan_chains.txt

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# Spare buffer points
# The points follow the repair, which sizes the registers and buffers their long nets, and the
# legalizer, so that each reach is taken from the drive, load and place that the layout keeps.
spare_points $spare_drive_loads $spare_wire_cap $spare_wire_detour $spare_port_load $spare_reach_floor \
    $spare_point_buffer $spare_point_buffers $spare_tie $out_dir/spare_reach.txt
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v

# Database of the changed layout, from its DEF

source flow/settings.tcl
set_thread_count $thread_count
set work_dir $::env(METAL_WORK)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_def $work_dir/$top.def
puts "metal: [check_wiring] wiring faults"
write_db $work_dir/$top.odb

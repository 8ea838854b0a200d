# Layout picture from a DEF

source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set out_dir $build_dir/report
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_def $build_dir/$stage/$top.def

# The display settings take effect only inside the viewer, which runs here without a window.
# The picture shows macros, cells and pins, without taps and fill, and the supply grid only
# before placement.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible @nets@
    gui::set_display_controls "Nets/Power" visible @supply@
    gui::set_display_controls "Nets/Ground" visible @supply@
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width @width@ @area@ @path@
}
set supply [expr {$stage eq "floorplan" ? "true" : "false"}]
set name [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "${top}_$stage"}]

# Marks: cells whose names match a pattern of IMAGE_MARK_CELLS in one colour, nets listed in the file
# IMAGE_MARK_NETS in another
set marks {}
if {[info exists ::env(IMAGE_MARK_CELLS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(IMAGE_MARK_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                lappend marks [list gui::highlight_inst [$inst getName] 0]
                break
            }
        }
    }
}
if {[info exists ::env(IMAGE_MARK_NETS)]} {
    set file [open $::env(IMAGE_MARK_NETS)]
    foreach net [split [read -nonewline $file] "\n"] {
        lappend marks [list gui::highlight_net $net 1]
    }
    close $file
}
set view [string map [list "save_image" "[join $marks \n]\n    save_image"] $view]
# With marks the wires are left out, so that the marks stand out.
set nets [expr {[llength $marks] ? "false" : "true"}]
# IMAGE_AREA (x0 y0 x1 y1 in um) draws that part of the layout alone.
set area [expr {[info exists ::env(IMAGE_AREA)] ? "-area {$::env(IMAGE_AREA)}" : ""}]
gui::show [string map [list @path@ $out_dir/$name.png @supply@ $supply @width@ $width @nets@ $nets @area@ $area] \
    $view] false

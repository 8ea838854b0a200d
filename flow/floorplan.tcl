# Floorplan of sumbawa_cal

source flow/settings.tcl
set_thread_count $thread_count
set out_dir $build_dir/floorplan
file mkdir $out_dir

# Design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc $sdc_func_a

# Outline
# Core and margins are whole sites and rows, so that nothing is lost to snapping.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_count [expr {int(floor($core_width / $site_width + 1e-6))}]
set row_count [expr {int(floor($core_height / $row_height + 1e-6))}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site -sites $site_count -rows $row_count \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
set core_left $margin_x
set core_bottom $margin_y
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $margin_x}]
source $platform_dir/make_tracks.tcl

# SRAMs by master and wrapper path
proc srams_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match *.u_macro [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

set store [srams_of $store_master]
set state [srams_of $state_master]
if {[llength $store] != 3 || [llength $state] != 5} {
    error "expected 3 store and 5 state SRAMs, found [llength $store] and [llength $state]"
}

# Store row, flush with the north edge
# S0 is mirrored so that the address faces of S0 and S1 share the channel between them, and
# S2 turns its address face to the pocket. Port 0 data faces south in all three.
lassign [master_size $store_master] store_width store_height
set store_y [expr {$core_top - $store_height}]
set store_x [list \
    $core_left \
    [expr {$core_left + [snap [expr {$store_width + $store_channel}] $site_width]}] \
    [expr {$core_right - $store_width}]]
set store_orient {MY R0 R0}
foreach name $store x $store_x orient $store_orient {
    place_macro -macro_name $name -location [list $x $store_y] -orientation $orient -exact
}

# State row, flush with the south edge
# Turned so that the address face looks up into the band. The data faces look into gaps 1, 3
# and 4, which leaves gap 2 to the AHB slave.
lassign [master_size $state_master] state_height state_width
set gap [expr {($core_width - 5 * $state_width) / 4}]
set state_orient {MYR90 R270 MYR90 R270 R270}

# A data face that ends deep inside a gcell leaves that gcell little room beside its pins, and
# the global router overflowed there. Each state macro moves by whole sites, within the core,
# until its data face enters its gcell by a small overlap only.
proc face_on_grid {x width face} {
    global site_width gcell_size face_overlap core_left core_right
    lassign $face_overlap least most
    for {set step 0} {$step < 2 * $gcell_size / $site_width} {incr step} {
        foreach shift [list $step [expr {-$step}]] {
            set left [expr {$x + $shift * $site_width}]
            if {$left < $core_left - 1e-6 || $left + $width > $core_right + 1e-6} {
                continue
            }
            if {$face eq "east"} {
                set edge [expr {$left + $width}]
                set overlap [expr {$edge - floor($edge / $gcell_size + 1e-9) * $gcell_size}]
            } else {
                set overlap [expr {ceil($left / $gcell_size - 1e-9) * $gcell_size - $left}]
            }
            if {$overlap >= $least && $overlap <= $most} {
                return $left
            }
        }
    }
    error "no place for a state macro near $x with its $face face on the gcell grid"
}

set state_x {}
set index 0
foreach name $state orient $state_orient {
    if {$index == 4} {
        set x [expr {$core_right - $state_width}]
    } else {
        set x [expr {$core_left + [snap [expr {$index * ($state_width + $gap)}] $site_width]}]
    }
    set x [face_on_grid $x $state_width [expr {$orient eq "MYR90" ? "east" : "west"}]]
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orient -exact
    lappend state_x $x
    incr index
}

# Keep-outs
# Rows stop short of every macro by the halo. The store channel carries only the address wires of
# S0 and S1, so its rows go and a hard blockage covers it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_left [expr {$core_left + $store_width}]
set channel_right [lindex $store_x 1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_left * $dbu && [$box xMax] <= $channel_right * $dbu} {
        odb::dbRow_destroy $row
    }
}
create_blockage -region [list $channel_left $store_y $channel_right $core_top]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pdn.tcl

# Radar-cube bus
# Its 288 pins sit on met3 at the west and east ends of the logic band, rc_in[b] level with
# rc_out[b] and evenly spread over the band's height. Pins over the macro rows, on met5, reach
# the logic only down the 15 um margin, whose vertical tracks cannot carry the bus, and the
# outside driver cannot take a met5 wire across a macro row within the slew limit.
set met3 [[ord::get_db_tech] findLayer met3]
set met3_width [expr {[$met3 getWidth] / double($dbu)}]
set band_bottom [expr {$core_bottom + $state_height + $pin_edge_clearance}]
set band_top [expr {$store_y - $pin_edge_clearance}]
set band_tracks {}
foreach track [[$block findTrackGrid $met3] getGridY] {
    set y [expr {$track / double($dbu)}]
    if {$y >= $band_bottom && $y <= $band_top} {
        lappend band_tracks $y
    }
}
set bus_width [llength [get_ports rc_in*]]
set pin_length [expr {4 * $met3_width}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set y [lindex $band_tracks [expr {int(($bit + 0.5) * [llength $band_tracks] / double($bus_width))}]]
    place_pin -pin_name "rc_in\[$bit\]" -layer met3 -pin_size [list $pin_length $met3_width] \
        -location [list [expr {$pin_length / 2}] $y]
    place_pin -pin_name "rc_out\[$bit\]" -layer met3 -pin_size [list $pin_length $met3_width] \
        -location [list [expr {$die_right - $pin_length / 2}] $y]
}

# Pin regions
# North pins sit in the pocket between S1 and S2, and the south pins use the gaps between the
# state macros.
set pocket_left [expr {[lindex $store_x 1] + $store_width + $pin_edge_clearance}]
set pocket_right [expr {[lindex $store_x 2] - $pin_edge_clearance}]
set gaps {}
for {set index 0} {$index < 4} {incr index} {
    set left [expr {[lindex $state_x $index] + $state_width}]
    set right [lindex $state_x [expr {$index + 1}]]
    lappend gaps [list [expr {$left + $pin_edge_clearance}] [expr {$right - $pin_edge_clearance}]]
}
proc region {edge span} {
    format "%s:%.2f-%.2f" $edge [lindex $span 0] [lindex $span 1]
}
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set clock_pins_right [expr {$pocket_left + $pocket_clock_span}]
set_io_pin_constraint -region [region top [list $pocket_left $clock_pins_right]] \
    -pin_names [ports clk_sa clk_sb dec_clk cal_clk_sel]
set_io_pin_constraint -region [region top [list $clock_pins_right $pocket_right]] \
    -pin_names [ports dec_valid dec_sof dec_i* dec_q*]
set_io_pin_constraint -region [region bottom [lindex $gaps 0]] -pin_names [ports scan_in* scan_out*]
set_io_pin_constraint -region [region bottom [lindex $gaps 1]] \
    -pin_names [ports hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp]
set_io_pin_constraint -region [region bottom [lindex $gaps 2]] \
    -pin_names [ports rc_clk scan_clk scan_mode scan_en cal_rst_n]
set_io_pin_constraint -region [region bottom [lindex $gaps 3]] -pin_names [ports gd_*]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Scan flops
source flow/scan.tcl
scan_replace_flops
global_connect

# Clock mux under the clock pins, pass-through at the centre
# The gates, the OR gate and the flops of the clock mux stand right under the clk_sa and clk_sb
# pins, so that the sources reach the gates without a tree of their own. The cal_clk tree then
# starts at the OR gate with one driver per half of the die. Both ranks of the pass-through
# stand in a strip at the centre that rises from the state row over most of the band, so that
# the bus wires come in and leave over many tracks, and the rc_clk tree stays one compact cluster
# fed from the nearest south gap. The placer keeps other cells out of the strip, so it stops
# short of the store row and leaves the band's two halves a passage above it. A strip across
# the whole band walled them apart and overflowed the global router beside it.
proc keep_in_region {name insts box type} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    lassign [lmap value $box {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}
set centre_x [expr {($core_left + $core_right) / 2}]

# The clock mux is the gate that drives cal_clk, the gates and clock gates that feed it and the
# flops on clk_sa and clk_sb, and the pass-through is every register on rc_clk.
set or_gate [get_full_name [get_cells -of_objects [get_property [get_clocks cal_clk] sources]]]
set mux_cells [list [$block findInst $or_gate]]
set fan_in [list $or_gate]
while {[llength $fan_in]} {
    set cell [lindex $fan_in 0]
    set fan_in [lrange $fan_in 1 end]
    foreach input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        foreach driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            lappend mux_cells [$block findInst $name]
            if {![string match *dlclkp* [get_property [get_cells $name] ref_name]]} {
                lappend fan_in $name
            }
        }
    }
}
foreach source {clk_sa clk_sb} {
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $source]] -filter "direction == input"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        if {$inst ni $mux_cells} {
            lappend mux_cells $inst
        }
    }
}
set pass_flops [lmap cell [all_registers -clock rc_clk -cells] {$block findInst [get_full_name $cell]}]
lassign $clock_mux_box width height
set mux_x [expr {$pocket_left + $pocket_clock_span / 2}]
set mux_y [expr {$core_top - $row_height - $height / 2}]
keep_in_region clock_mux $mux_cells [list [expr {$mux_x - $width / 2}] [expr {$mux_y - $height / 2}] \
    [expr {$mux_x + $width / 2}] [expr {$mux_y + $height / 2}]] EXCLUSIVE
lassign $pass_through_box width height
keep_in_region pass_through $pass_flops [list [expr {$centre_x + $clock_mux_gap}] $band_bottom \
    [expr {$centre_x + $clock_mux_gap + $width}] [expr {$band_bottom + $height}]] INCLUSIVE

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
report_design_area

# Clock trees of sumbawa_cal

source flow/settings.tcl
source flow/scenes.tcl
source flow/clock_balance.tcl
set_thread_count $thread_count
set out_dir $build_dir/cts
file mkdir $out_dir

load_scenes place
set block [ord::get_db_block]

proc iterm {pin} {
    set name [get_full_name $pin]
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 $split-1]]
    $inst findITerm [string range $name $split+1 end]
}

# The NAND2 of the clock mux drives cal_clk. Synthesis named its net after the dec_clk port.
set cal_root [iterm [get_property [get_clocks cal_clk] sources]]
set cal_net [$cal_root getNet]
$cal_net rename cal_clk

# Forwarded clocks off the tree
# dec_clk and gd_clk get their own drivers once the tree stands, so they are taken off the root
# net here, with the buffer that synthesis left on gd_clk.
set port_nets {}
foreach port {dec_clk gd_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq $cal_net} {
        $bterm disconnect
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    } else {
        foreach driver [$net getITerms] {
            odb::dbInst_destroy [$driver getInst]
        }
    }
    dict set port_nets $port $net
}

# Cells that break npc.2 beside some neighbours take a twin of the same footprint.
foreach {from to} $npc_replacements {
    set master [[ord::get_db] findMaster $to]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster $master
        }
    }
}

proc loads_of {port} {
    get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"
}

# Sources of the clock mux
# The clock gates take clk_sa and clk_sb straight from their pins, a few microns away. The mux's
# own flops get one buffer, so that no clock pin drives registers without a tree.
foreach source {clk_sa clk_sb} {
    set flops {}
    foreach pin [loads_of $source] {
        if {![string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flops $pin
        }
    }
    insert_buffer -buffer_cell $cts_source_buffer -load_pins $flops \
        -buffer_name ${source}_flops -net_name ${source}_flops
}

# hclk and rc_clk trees
# Both start at the clock_mux2 cells that their pins feed, which select scan_clk in shift.
set tree_nets {}
set tree_gates {}
set scan_muxes {}
foreach port {hclk rc_clk} {
    set mux [get_cells -of_objects [loads_of $port]]
    lappend scan_muxes {*}[get_pins -of_objects $mux -filter "direction == input && lib_pin_name == A1"]
    set mux_output [get_pins -of_objects $mux -filter "direction == output"]
    lappend tree_nets [get_full_name [get_nets -of_objects $mux_output]]
}
# A clock gate on these trees (the AHB slave's configuration gate on hclk) is a sink of its tree.
foreach net $tree_nets {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match *dlclkp* [get_property $cell ref_name]]} {
            lappend tree_gates [list $net [$block findInst [get_full_name $cell]]]
        }
    }
}
# CTS_ARGS carries options that only the layout tool's own tree builder takes.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_port_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_args

# cal_clk tree
# The sinks are halved by location, across the longer side of their box each time, down to the
# leaves. A leaf whose sinks still spread over a macro or two regions is halved further. A trunk
# buffer stands at its parent's branch point and drives one wire to its own, where its children
# stand, so every long wire has a driver of its own. Leaf buffers stand at the middle of their
# sinks.
proc halve {sinks depth path {span_limit ""} {size_limit ""}} {
    if {$span_limit eq ""} {
        set span_limit $::cts_leaf_span
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set small [expr {$size_limit eq "" || [llength $sinks] <= $size_limit}]
    if {$depth <= 0 && (($span <= $span_limit && $small) || [llength $sinks] < 2)} {
        return [list $path $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 $half-1] [expr {$depth - 1}] ${path}0 $span_limit $size_limit] \
        [halve [lrange $sorted $half end] [expr {$depth - 1}] ${path}1 $span_limit $size_limit]
}

proc part_centre {part} {
    list [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
}

# Splits sinks by location into the given number of parts of nearly one size, across the longer
# side of their box each time; a part that still spans more than the limit is halved further.
proc split_even {sinks parts path span_limit} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {[llength $sinks] < 2 || ($parts <= 1 && $span <= $span_limit)} {
        return [list $path $sinks]
    }
    set parts [expr {max($parts, 2)}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set left [expr {$parts / 2}]
    set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($left) / $parts)))}]
    concat [split_even [lrange $sorted 0 $cut-1] $left ${path}0 $span_limit] \
        [split_even [lrange $sorted $cut end] [expr {$parts - $left}] ${path}1 $span_limit]
}

# Nets take a name apart from their driver's, since in SPEF a net's node and an instance's pin
# would read alike.
proc add_clock_buffer {name master input x y {gate ""} {test_enable ""}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {cal_clk_ cal_clk_net_} $name]]
    $net setSigType CLOCK
    if {$gate eq ""} {
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
    } else {
        [$inst findITerm CLK] connect $input
        [$inst findITerm GATE] connect [[$gate findITerm GATE] getNet]
        [$inst findITerm SCE] connect $test_enable
        [$inst findITerm GCLK] connect $net
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Sinks
# A clock gate of the RTL stands for its whole bank, which can spread over several regions. The
# tree is built to the registers behind the gates, and the leaves of a region hold one bank each,
# driven by a copy of the bank's gate or, for ungated registers, by a leaf buffer.
set sinks {}
set bank_gates {}
foreach sink [$cal_net getITerms] {
    if {$sink eq $cal_root} continue
    set inst [$sink getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend bank_gates $inst
        foreach register [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$register isOutputSignal]} continue
            lassign [$register getAvgXY] found x y
            lappend sinks [list $register $x $y $inst]
        }
        continue
    }
    lassign [$sink getAvgXY] found x y
    lappend sinks [list $sink $x $y {}]
}
puts "cal_clk: [llength $sinks] sinks, [llength $bank_gates] bank clock gates"
# Each bank is split into leaves over the whole die, as few as hold it at the most sinks a leaf
# takes and of nearly one size, so that no leaf holds only a bank's tail. Each leaf then hangs on the last trunk
# node whose sinks lie nearest its own.
set node_depth [lindex $cts_trunk_depths end]
set node_centres {}
foreach {node part} [halve $sinks $node_depth "" 1e9] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    lappend node_centres $node $x $y
}
set banks [dict create]
foreach sink $sinks {
    dict lappend banks [lindex $sink 3] $sink
}
set leaves {}
set leaf_gate [dict create]
set leaf_count [dict create]
dict for {gate bank} $banks {
    set parts [expr {([llength $bank] + $cts_leaf_sinks - 1) / $cts_leaf_sinks}]
    set bank_leaves [lmap {path part} [split_even $bank $parts "" $cts_leaf_span] {set part}]
    # A part of a scattered bank with only a few sinks joins the nearest part of the same bank,
    # since a gate copy that drives one or two registers is faster than any leaf of 16.
    set small {}
    foreach part $bank_leaves {
        if {[llength $part] < $cts_leaf_least} {
            lappend small $part
        }
    }
    foreach part $small {
        set index [lsearch -exact $bank_leaves $part]
        if {$index < 0 || [llength $bank_leaves] < 2} continue
        set bank_leaves [lreplace $bank_leaves $index $index]
        lassign [part_centre $part] x y
        set best ""
        for {set other 0} {$other < [llength $bank_leaves]} {incr other} {
            lassign [part_centre [lindex $bank_leaves $other]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        lset bank_leaves $best [concat [lindex $bank_leaves $best] $part]
    }
    foreach part $bank_leaves {
        lassign [part_centre $part] x y
        set best ""
        foreach {node node_x node_y} $node_centres {
            set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $node
                set best_distance $distance
            }
        }
        dict incr leaf_count $best
        set key ${best}_[dict get $leaf_count $best]
        lappend leaves $key $part
        dict set leaf_gate $key $gate
    }
}

# Sum and count of the sink positions under every node, by its path
foreach {path group} $leaves {
    foreach depth [concat $cts_trunk_depths [string length $path]] {
        set node [string range $path 0 $depth-1]
        foreach sink $group {
            dict incr count $node
            dict incr sum_x $node [lindex $sink 1]
            dict incr sum_y $node [lindex $sink 2]
        }
    }
}
proc centre {node} {
    upvar count count sum_x sum_x sum_y sum_y
    list [expr {[dict get $sum_x $node] / [dict get $count $node]}] \
        [expr {[dict get $sum_y $node] / [dict get $count $node]}]
}

# The first trunk buffers stand beside the OR gate. The halves branch part of the way toward
# it, which shortens the two longest wires of the tree, whose far ends would otherwise miss the
# slew limit, and lengthens the eight after them, which have room.
lassign [$cal_root getAvgXY] found root_x root_y
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set nets [dict create]
set parent_depth 0
set trunk_nets {}
foreach depth $cts_trunk_depths {
    foreach node [lsort -unique [lmap {path group} $leaves {string range $path 0 $depth-1}]] {
        set parent [string range $node 0 $parent_depth-1]
        if {$parent_depth == 0} {
            set input $cal_net
            set place [list $root_x $root_y]
        } elseif {$parent_depth == [lindex $cts_trunk_depths 0]} {
            set input [dict get $nets $parent]
            lassign [centre $parent] x y
            set place [list [expr {$x + $cts_half_pull * ($root_x - $x)}] [expr {$y + $cts_half_pull * ($root_y - $y)}]]
        } else {
            set input [dict get $nets $parent]
            set place [centre $parent]
        }
        set net [add_clock_buffer cal_clk_trunk_$node $buffer_master $input {*}$place]
        dict set nets $node $net
        lappend trunk_nets $net
    }
    set parent_depth $depth
}
# Test enables of the gate copies
# A copy takes its test enable from the scan_en net of the nearest scan flop in its own leaf. On
# the RTL gate's own net every copy of a bank hung on one branch of the scan_en tree, which then
# ran across the die, and in r17 these nets added about 330 tracks to the global router's overflow.
# Only a net of the scan_en tree with the polarity of the gate's own is taken, never a tied one.
proc scan_enable_tree {} {
    set root [[[ord::get_db_block] findBTerm scan_en] getNet]
    set tree [dict create $root 0]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "A"} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*)_\d+$} $master]} {
                set output [$inst findITerm X]
                set flip 0
            } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
                set output [$inst findITerm Y]
                set flip 1
            } else {
                continue
            }
            set next [$output getNet]
            if {$next eq "NULL" || [dict exists $tree $next]} continue
            dict set tree $next [expr {[dict get $tree $net] ^ $flip}]
            lappend queue $next
        }
    }
    return $tree
}

proc leaf_test_enable {group gate tree x y} {
    set own [[$gate findITerm SCE] getNet]
    if {![dict exists $tree $own]} {
        return $own
    }
    set best $own
    set best_distance ""
    foreach sink $group {
        set pin [[[lindex $sink 0] getInst] findITerm SCE]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || ![dict exists $tree $net] || [dict get $tree $net] != [dict get $tree $own]} continue
        set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set scan_enables [scan_enable_tree]

# A leaf is two cells: a copy of the bank's gate, or a small buffer for ungated registers, and a
# strong leaf buffer beside it that drives the registers with sharp edges. The first cell is
# sized for balance, the leaf buffer stays as it is.
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set head_master [[ord::get_db] findMaster $cts_head_buffer]
set gate_copies 0
set local_test_enables 0
foreach {path group} $leaves {
    set input [dict get $nets [string range $path 0 $parent_depth-1]]
    set gate [dict get $leaf_gate $path]
    if {$gate eq ""} {
        set head [add_clock_buffer cal_clk_head_$path $head_master $input {*}[centre $path]]
    } else {
        set test_enable [leaf_test_enable $group $gate $scan_enables {*}[centre $path]]
        set head [add_clock_buffer cal_clk_gate_$path [$gate getMaster] $input {*}[centre $path] $gate $test_enable]
        incr gate_copies
        if {$test_enable ne [[$gate findITerm SCE] getNet]} {
            incr local_test_enables
        }
    }
    set net [add_clock_buffer cal_clk_leaf_$path $leaf_master $head {*}[centre $path]]
    foreach sink $group {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
    }
}
foreach gate $bank_gates {
    set gated [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
}
puts "cal_clk: [llength $bank_gates] bank clock gates placed as $gate_copies copies at the leaves,\
    $local_test_enables with the test enable of their own leaf"
global_connect
detailed_placement

# Forwarded clock drivers
# Each port hangs on the trunk net that feeds the leaves nearest its pin, through a buffer beside
# the pin, so that it sees the clock about when the registers do.
set last_trunk [lindex $cts_trunk_depths end]
dict for {port net} $port_nets {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set nearest ""
    set best 1e30
    foreach {path group} $leaves {
        lassign [centre $path] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $path
        }
    }
    set feed [dict get $nets [string range $nearest 0 $last_trunk-1]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_port_buffer] ${port}_driver]
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# Balance
set_routing_layers -clock $cts_clock_layers
estimate_parasitics -placement
set leaf_paths [lmap {path group} $leaves {set path}]
balance_leaves $leaf_paths $node_depth $cts_leaf_sizes $cts_leaf_slew_limit
foreach {depth sizes} $cts_balance_steps {
    balance_clock_tree $leaf_paths $depth $sizes
}
lassign [sink_spread $leaf_paths] earliest latest mean
pad_leaves $leaf_paths [expr {$latest - $cts_pad_margin}] $cts_pad_least $cts_pad_cells
global_connect
detailed_placement
estimate_parasitics -placement
lassign [sink_spread $leaf_paths] earliest latest mean

# Forwarded clock drivers take the size that brings their pins nearest the mean of the sinks.
dict for {port net} $port_nets {
    set driver [$block findInst ${port}_driver]
    set best ""
    foreach master $cts_port_sizes {
        resize $driver $master
        estimate_parasitics -placement
        set off [expr {abs([clock_arrival [get_pins ${port}_driver/X]] - $mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $master
            set best_off $off
        }
    }
    resize $driver $best
    puts [format "%s driver %s, %.3f ns from the mean" $port $best $best_off]
}
estimate_parasitics -placement

# Input pins at the loads of a clock gate's output, with their locations
proc gate_loads {gate} {
    set loads {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] found x y
        lappend loads [list $sink $x $y]
    }
    return $loads
}

# One buffer between the present driver of the given loads and them, at their middle or at the
# given location in database units
proc place_buffer_over {loads master name {location ""}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins [lmap sink $loads {
        set item [lindex $sink 0]
        get_pins [[$item getInst] getName]/[[$item getMTerm] getName]
    }]
    if {$location eq ""} {
        set location [part_centre $loads]
    }
    lassign $location x y
    insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
}

# Below such a gate the tree builder would build a tree of its own, several levels deep and
# unbalanced against the rest of the clock: in r31 the configuration registers came 2.1 ns after
# the slave's other hclk registers, and the port registers' spread failed sign-off's port skew.
# So the gate takes its clock from the output of the tree's root buffer, and its registers hang on
# leaf buffers, each over up to 14 of them within the leaf span. In r32 the gate drove its twelve
# leaves itself, over about 500 um of wire: 413 fF on its output (334 at most) and 1.83 ns of slew
# at the leaves at ss. The gate is as weak as a buf_4, so it now drives one buffer beside it,
# which drives a branch buffer at the middle of each group of up to four leaves. In a probe of
# the placed tree this gave at most 0.19 ns of slew at any pin of the branch on the estimate, and
# the gated registers 0.15 ns before the mean of the hclk registers in func_a at ss.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set branch_gates {}
foreach entry $tree_gates {
    lassign $entry root_net gate
    set gate_name [string map {. _} [$gate getName]]
    set root_buffer ""
    foreach sink [[$block findNet $root_net] getITerms] {
        if {[$sink isInputSignal] && [string match *clkbuf* [[[$sink getInst] getMaster] getName]]} {
            set root_buffer [$sink getInst]
        }
    }
    if {$root_buffer eq ""} {
        error "no root buffer on $root_net for the clock gate [$gate getName]"
    }
    set clock_in [$gate findITerm CLK]
    $clock_in disconnect
    $clock_in connect [[$root_buffer findITerm X] getNet]
    set registers {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] found x y
        lappend registers [list $sink $x $y]
    }
    set parts [expr {([llength $registers] + 13) / 14}]
    set index 0
    foreach {path part} [split_even $registers $parts "" $cts_leaf_span] {
        place_buffer_over $part $cts_leaf_buffer ${gate_name}_leaf_$index
        incr index
    }
    # insert_buffer numbers the names that it is given, so each level is found again as the loads
    # of the gate's output.
    set gate_leaves [gate_loads $gate]
    set groups [expr {([llength $gate_leaves] + $cts_gate_branch_leaves - 1) / $cts_gate_branch_leaves}]
    set branch 0
    foreach {path part} [split_even $gate_leaves $groups "" $cts_gate_branch_span] {
        place_buffer_over $part $cts_gate_driver ${gate_name}_branch_$branch
        incr branch
    }
    lassign [$gate getLocation] x y
    place_buffer_over [gate_loads $gate] $cts_gate_driver ${gate_name}_driver [list $x $y]
    lappend branch_gates [$gate getName]
    puts "clock gate [$gate getName]: clock from [$root_buffer getName], [llength $registers] sinks on\
        $index leaf buffers, $branch branch buffers and one driver"
}

# scan_clk
# scan_clk comes in at the south edge. One buffer there drives its long wire to the scan gate of
# the clock mux under the north pins, and a delay line feeds the two clock_mux2 cells at the
# centre. Through the clock mux and the cal_clk tree the clock comes about 2 ns later than
# through the short hclk and rc_clk trees, and in shift every register on a scan port must be
# within 1.2 ns of the mean. The line takes as many stages as bring the registers of hclk and
# rc_clk nearest the mean of the cal_clk tree's once routed, which delays the large tree about
# 0.8 ns more than the small ones. It carries no clock outside shift.
set scan_gate [get_pins -of_objects [get_cells -of_objects [loads_of scan_clk]] -filter "lib_pin_name == CLK"]
set box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
insert_buffer -buffer_cell $cts_scan_buffer -load_pins $scan_gate -location [list $scan_pin_x $core_bottom] \
    -buffer_name scan_clk_north -net_name scan_clk_north
set mux_sinks [concat [all_registers -clock hclk -clock_pins] [all_registers -clock rc_clk -clock_pins]]
set core_sinks [lmap {path group} $leaves {
    set sink [lindex $group 0 0]
    get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]
}]
set_mode shift
set_propagated_clock [all_clocks]
set stages 0
while {1} {
    estimate_parasitics -placement
    set lead [expr {[shift_mean $core_sinks] - [shift_mean $mux_sinks]}]
    puts [format "scan_clk delay line of %d stages: hclk and rc_clk %.2f ns ahead of cal_clk" $stages $lead]
    if {$lead < $cts_scan_step / 2 - $cts_scan_route_lag || $stages >= $cts_scan_stages} break
    insert_buffer -buffer_cell $cts_scan_delay -load_pins $scan_muxes \
        -buffer_name scan_clk_delay -net_name scan_clk_delay
    incr stages
}
set_mode func_a
detailed_placement

# Trunk wiring
# Trunk nets go on met4 and met5 at twice the spacing, which keeps their capacitance down.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Timing with the trees
# The repairs must leave the trees as they were built and balanced.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getName] ni $tree_cells} {
            lappend tree_cells [$inst getName]
        }
    }
}
set_dont_touch [get_cells $tree_cells]
puts "[llength $tree_cells] clock tree cells kept"
reread_constraints
estimate_parasitics -placement
timing_summary $out_dir/timing_tree.txt

# Port buffers
# Every port that switches meets a buffer of its own, kept through the repairs. The forwarded
# clocks already have theirs.
buffer_ports -inputs -outputs
set_opt_config -keep_port_buffers 1
detailed_placement

# Repair at both corners
repair_design_all_nets
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
timing_summary $out_dir/timing.txt
check_gate_branch $branch_gates $cts_leaf_slew_limit
report_clock_latency -clock {cal_clk rc_clk hclk} -scenes func_a_ss
report_design_area
write_db $out_dir/$top.odb
write_def $out_dir/$top.def

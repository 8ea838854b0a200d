# Balancing the cal_clk tree by the sizes of its trunk drivers

# Arrivals are read late, with derates, at the slow corner in func_a. The drivers at one trunk
# depth are sized so that the latest sink under each comes nearest the latest of the whole tree.
# Each driver is tried in every size while the others keep theirs, on the parasitics at hand,
# which a new size leaves as they are. A driver's size also loads its parent's net and so moves
# its siblings, so further rounds correct each driver by the error that its table made, and the
# round with the least spread is kept. The latest sink under a leaf stays a fixed time behind
# the leaf's output.

proc clock_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene func_a_ss -digits 4 $pin
    }
    if {[regexp {\(cal_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# A leaf's registers hang on its leaf buffer (cal_clk_leaf_KEY), which a copy of a bank's clock
# gate (cal_clk_gate_KEY) or a small buffer (cal_clk_head_KEY) drives: the leaf's head.
proc leaf_output {key} {
    [[ord::get_db_block] findInst cal_clk_leaf_$key] findITerm X
}

proc leaf_head {key} {
    set block [ord::get_db_block]
    set inst [$block findInst cal_clk_gate_$key]
    if {$inst eq "NULL"} {
        set inst [$block findInst cal_clk_head_$key]
    }
    return $inst
}

proc leaf_pin {key} {
    set term [leaf_output $key]
    get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc leaf_net {key} {
    [leaf_output $key] getNet
}

proc tree_sinks {net} {
    set sinks {}
    foreach sink [$net getITerms] {
        if {![$sink isOutputSignal]} {
            lappend sinks $sink
        }
    }
    return $sinks
}

# The SRAMs give their read data after the falling edge and a lockup latch opens on it, and the
# falling edge reaches a pin up to 0.4 ns later than the rising one behind the same cells (run
# r17). Such a sink counts by the later of its two edges, each from its own edge at clk_sa.
proc falling_edge_sink {inst} {
    regexp {^sky130_sram_|__dlxtn_} [[$inst getMaster] getName]
}

proc fall_latency {pin} {
    with_output_to_variable text {
        report_arrival -scene func_a_ss -digits 4 $pin
    }
    with_output_to_variable edge {
        report_arrival -scene func_a_ss -digits 4 [get_ports clk_sa]
    }
    if {![regexp {\(cal_clk v\) r [-\d.:]+ f [-\d.]+:([-\d.]+)} $text -> late]
            || ![regexp {\(clk_sa v\) r [-\d.:]+ f ([-\d.]+):} $edge -> fall]} {
        error "no falling arrival of cal_clk at [get_full_name $pin]"
    }
    expr {$late - $fall}
}

proc sink_arrivals {net} {
    set arrivals {}
    foreach sink [tree_sinks $net] {
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && [falling_edge_sink [$sink getInst]]} {
            set arrival [tcl::mathfunc::max $arrival [fall_latency $pin]]
        }
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

# Earliest, latest and mean sink arrival under the leaves
proc sink_spread {leaves} {
    set all {}
    foreach path $leaves {
        lappend all {*}[sink_arrivals [leaf_net $path]]
    }
    list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}

proc latest_of {paths lag} {
    tcl::mathfunc::max {*}[lmap path $paths {
        expr {[clock_arrival [leaf_pin $path]] + [dict get $lag $path]}
    }]
}

proc nearest_size {times offset target tolerance} {
    set best ""
    dict for {master arrival} $times {
        set arrival [expr {$arrival + $offset}]
        if {$best eq "" || ($arrival <= $target + $tolerance && abs($arrival - $target) < $best_off)} {
            set best $master
            set best_off [expr {abs($arrival - $target)}]
        }
    }
    return $best
}

# Mean late arrival of scan_clk at the given pins in shift at ss
proc shift_mean {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {
            report_arrival -scene shift_ss -digits 4 $pin
        }
        if {[regexp {\(scan_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    expr {$sum / $count}
}

# Worst slew at a driver's input and at every load of its output. The repairs leave the tree
# alone, so a size that breaks the slew limit here would stay.
proc driver_slew {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend pins $term
        } elseif {[$term isOutputSignal]} {
            foreach sink [[$term getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend pins $sink
                }
            }
        }
    }
    set worst 0.0
    foreach pin $pins {
        set slew [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Worst slew at the loads of a driver's output
proc output_slew {inst} {
    set worst 0.0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        foreach sink [[$term getNet] getITerms] {
            if {[$sink isInputSignal]} {
                set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# The tree's cells are dont_touch for the repairs, not for this.
proc resize {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

# Sizes the drivers at one depth among the given cells, the fastest first. Returns the drivers
# whose size changed.
proc balance_clock_tree {leaves depth sizes {slew_limit ""}} {
    foreach name {cts_balance_tolerance cts_balance_rounds cts_balance_slew_limit} {
        upvar #0 $name $name
    }
    if {$slew_limit eq ""} {
        set slew_limit $cts_balance_slew_limit
    }
    set block [ord::get_db_block]
    lassign [sink_spread $leaves] earliest latest mean
    puts [format "cal_clk sinks before balancing at depth %d: %.3f to %.3f ns, mean %.3f" $depth $earliest $latest $mean]
    set lag {}
    set under {}
    foreach path $leaves {
        set output [clock_arrival [leaf_pin $path]]
        dict set lag $path [expr {[tcl::mathfunc::max {*}[sink_arrivals [leaf_net $path]]] - $output}]
        dict lappend under [string range $path 0 $depth-1] $path
    }

    set table {}
    set before {}
    dict for {node paths} $under {
        set inst [$block findInst cal_clk_trunk_$node]
        dict set before $node [[$inst getMaster] getName]
        foreach master $sizes {
            resize $inst $master
            if {$master ne [lindex $sizes 0] && [driver_slew $inst] > $slew_limit} {
                continue
            }
            dict set table $node $master [latest_of $paths $lag]
        }
        resize $inst [dict get $before $node]
    }
    set target [tcl::mathfunc::max {*}[lmap {node times} $table {dict get $times [lindex $sizes 0]}]]
    set chosen [dict map {node times} $table {nearest_size $times 0 $target $cts_balance_tolerance}]
    set best_spread ""
    for {set round 0} {$round <= $cts_balance_rounds} {incr round} {
        dict for {node master} $chosen {
            resize [$block findInst cal_clk_trunk_$node] $master
        }
        set latest [dict map {node paths} $under {latest_of $paths $lag}]
        set low [tcl::mathfunc::min {*}[dict values $latest]]
        set high [tcl::mathfunc::max {*}[dict values $latest]]
        puts [format "balance at depth %d, round %d: latest sinks by driver %.3f to %.3f ns" $depth $round $low $high]
        if {$best_spread eq "" || $high - $low < $best_spread} {
            set best_spread [expr {$high - $low}]
            set best $chosen
        }
        set chosen [dict map {node master} $chosen {
            set times [dict get $table $node]
            nearest_size $times [expr {[dict get $latest $node] - [dict get $times $master]}] $target $cts_balance_tolerance
        }]
    }
    set changed {}
    dict for {node master} $best {
        resize [$block findInst cal_clk_trunk_$node] $master
        if {$master ne [dict get $before $node]} {
            lappend changed cal_clk_trunk_$node
        }
    }
    lassign [sink_spread $leaves] earliest latest mean
    puts [format "cal_clk sinks after balancing at depth %d: %.3f to %.3f ns, mean %.3f" $depth $earliest $latest $mean]
    return $changed
}

# Leaf heads
# A leaf of a few sinks is faster than a full one, and the trunk reaches some nodes earlier than
# others. Each leaf's head takes the size, within its kind (buffer or clock gate), that brings its
# latest sink nearest the mean latest sink of all leaves, among the sizes whose output slew stays
# within the limit. The sinks' lag behind the driver's output is taken as fixed.
proc balance_leaves {leaves node_depth sizes slew_limit {target ""}} {
    lassign [sink_spread $leaves] earliest latest mean
    puts [format "cal_clk sinks before leaf sizing: %.3f to %.3f ns, mean %.3f" $earliest $latest $mean]
    set nodes [dict create]
    set lag {}
    foreach key $leaves {
        dict lappend nodes [string range $key 0 $node_depth-1] $key
        dict set lag $key [expr {[tcl::mathfunc::max {*}[sink_arrivals [leaf_net $key]]] - [clock_arrival [leaf_pin $key]]}]
    }
    set resized 0
    if {$target eq ""} {
        set latest_sinks [lmap key $leaves {expr {[clock_arrival [leaf_pin $key]] + [dict get $lag $key]}}]
        set target [expr {[tcl::mathop::+ {*}$latest_sinks] / [llength $latest_sinks]}]
    }
    dict for {node keys} $nodes {
        foreach key $keys {
            set inst [leaf_head $key]
            set before [[$inst getMaster] getName]
            set kind [expr {[string match *dlclkp* $before] ? "gate" : "buffer"}]
            set best ""
            foreach master [dict get $sizes $kind] {
                resize $inst $master
                if {[output_slew $inst] > $slew_limit} continue
                set off [expr {$target - [clock_arrival [leaf_pin $key]] - [dict get $lag $key]}]
                if {$best eq "" || abs($off) < abs($best_off)} {
                    set best $master
                    set best_off $off
                }
            }
            if {$best eq ""} {
                set best [lindex [dict get $sizes $kind] end]
            }
            resize $inst $best
            if {$best ne $before} {
                incr resized
            }
        }
    }
    lassign [sink_spread $leaves] earliest latest mean
    puts [format "cal_clk sinks after leaf sizing (%d resized): %.3f to %.3f ns, mean %.3f" $resized $earliest $latest $mean]
}

# Delay pads
# A leaf whose latest sink still comes early, once the drivers are sized, gets a delay cell in
# front of its head: of the pad cells, the one whose delay comes nearest the leaf's gap to the
# target without passing it by more than the least gap. The pads' delays are measured once, in
# front of the first leaf that takes a pad.
proc pad_leaves {leaves target least_gap pad_cells {overshoot ""}} {
    if {$overshoot eq ""} {
        set overshoot $least_gap
    }
    set block [ord::get_db_block]
    set gaps {}
    foreach key $leaves {
        set latest [tcl::mathfunc::max {*}[sink_arrivals [leaf_net $key]]]
        if {$target - $latest >= $least_gap} {
            dict set gaps $key [expr {$target - $latest}]
        }
    }
    set delays {}
    set padded 0
    dict for {key gap} $gaps {
        set driver [leaf_head $key]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set trunk [$input getNet]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        set name cal_clk_pad_$key
        for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
            set name cal_clk_pad_${key}_$copy
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pad_cells 0]] $name]
        set net [odb::dbNet_create $block [string map {cal_clk_pad_ cal_clk_net_pad_} $name]]
        $net setSigType CLOCK
        [$pad findITerm A] connect $trunk
        [$pad findITerm X] connect $net
        $input disconnect
        $input connect $net
        lassign [$driver getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        if {$delays eq ""} {
            set before [expr {$target - $gap}]
            foreach master $pad_cells {
                $pad swapMaster [[ord::get_db] findMaster $master]
                dict set delays $master [expr {[tcl::mathfunc::max {*}[sink_arrivals [leaf_net $key]]] - $before}]
            }
            puts "cal_clk pad delays: $delays"
        }
        set best ""
        dict for {master delay} $delays {
            if {$delay <= $gap + $overshoot && ($best eq "" || abs($gap - $delay) < abs($gap - $best_delay))} {
                set best $master
                set best_delay $delay
            }
        }
        if {$best eq "" || abs($gap - $best_delay) >= $gap} {
            $input disconnect
            $input connect $trunk
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
        } else {
            $pad swapMaster [[ord::get_db] findMaster $best]
            $pad setDoNotTouch 1
            incr padded
        }
        $driver setDoNotTouch $kept
    }
    lassign [sink_spread $leaves] earliest latest mean
    puts [format "cal_clk sinks after delay pads (%d leaves padded): %.3f to %.3f ns, mean %.3f" $padded $earliest $latest $mean]
}

# Leaf trim on the routed wires
# Each leaf takes the head size and the delay pad that together bring its latest sink nearest the
# target, never later than the target and the overshoot. A pad stands between the head and the
# leaf buffer, so the trunk net keeps its pins and its extracted wires, and only the leaf's own
# short nets are estimated anew. Each choice is timed on the leaf itself; the sinks' lag behind
# the leaf buffer's output is taken as fixed. Returns the number of leaves changed.
proc leaf_late {key lag} {
    expr {[clock_arrival [leaf_pin $key]] + [dict get $lag $key]}
}

proc trim_pad {key master} {
    set block [ord::get_db_block]
    set leaf [[leaf_output $key] getInst]
    set input [$leaf findITerm A]
    set head_net [$input getNet]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] cal_clk_trim_$key]
    set net [odb::dbNet_create $block cal_clk_net_trim_$key]
    $net setSigType CLOCK
    [$pad findITerm A] connect $head_net
    [$pad findITerm X] connect $net
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $input disconnect
    $input connect $net
    $leaf setDoNotTouch $kept
    lassign [$leaf getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    return $pad
}

proc untrim_pad {key pad} {
    set leaf [[leaf_output $key] getInst]
    set input [$leaf findITerm A]
    set net [$input getNet]
    set head_net [[$pad findITerm A] getNet]
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $input disconnect
    $input connect $head_net
    $leaf setDoNotTouch $kept
    $pad setDoNotTouch 0
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
}

# Latest sink of each leaf with its head at the fastest size, without a pad
proc fastest_leaves {leaves sizes lag} {
    set fastest {}
    foreach key $leaves {
        set inst [leaf_head $key]
        set before [[$inst getMaster] getName]
        set kind [expr {[string match *dlclkp* $before] ? "gate" : "buffer"}]
        resize $inst [lindex [dict get $sizes $kind] end]
        dict set fastest $key [leaf_late $key $lag]
        resize $inst $before
    }
    return $fastest
}

proc trim_leaves {leaves target overshoot tolerance sizes pad_cells slew_limit lag {log ""}} {
    # A netlist edit costs the timer far more than a new size, so each leaf is timed first at
    # every head size without a pad; then every leaf that a pad could bring nearer gets one in a
    # single edit, and the pads and heads are timed together by size alone.
    set todo {}
    set options {}
    set before {}
    foreach key $leaves {
        set now [leaf_late $key $lag]
        if {abs($now - $target) <= $tolerance && $now <= $target + $overshoot} continue
        lappend todo $key
        set inst [leaf_head $key]
        dict set before $key [[$inst getMaster] getName]
        set kind [expr {[string match *dlclkp* [dict get $before $key]] ? "gate" : "buffer"}]
        # A pad from an earlier pass stays, and is timed among the pads below.
        set pad [[ord::get_db_block] findInst cal_clk_trim_$key]
        set current [expr {$pad eq "NULL" ? "" : [[$pad getMaster] getName]}]
        foreach head [dict get $sizes $kind] {
            resize $inst $head
            if {[output_slew $inst] > $slew_limit} continue
            dict set options $key [list $head $current] [leaf_late $key $lag]
        }
        resize $inst [dict get $before $key]
    }
    # Leaves whose best choice without a pad stays early by more than the tolerance
    set padded {}
    foreach key $todo {
        set nearest ""
        if {[dict exists $options $key]} {
            dict for {choice late} [dict get $options $key] {
                if {$late <= $target + $overshoot && ($nearest eq "" || abs($late - $target) < $nearest)} {
                    set nearest [expr {abs($late - $target)}]
                }
            }
        }
        if {$nearest ne "" && $nearest > $tolerance} {
            set pad [[ord::get_db_block] findInst cal_clk_trim_$key]
            if {$pad eq "NULL"} {
                set pad [trim_pad $key [lindex $pad_cells 0]]
            } else {
                $pad setDoNotTouch 0
            }
            dict set padded $key $pad
        }
    }
    # The pads are timed where the legalizer puts them, since their new wires are estimated
    # from the placement.
    if {[dict size $padded]} {
        detailed_placement
    }
    set done 0
    dict for {key pad} $padded {
        if {[incr done] % 200 == 0} {
            puts "leaf trim: pads timed on $done of [dict size $padded] leaves"
        }
        set inst [leaf_head $key]
        set kind [expr {[string match *dlclkp* [dict get $before $key]] ? "gate" : "buffer"}]
        foreach head [dict get $sizes $kind] {
            resize $inst $head
            if {[output_slew $inst] > $slew_limit} continue
            foreach master $pad_cells {
                $pad swapMaster [[ord::get_db] findMaster $master]
                if {[output_slew $pad] > $slew_limit} continue
                set late [leaf_late $key $lag]
                dict set options $key [list $head $master] $late
                # The pads come in order of delay, so a later one would pass the target too.
                # The buffers among them differ by a few ps only, hence the allowance.
                if {$late > $target + $overshoot + 0.05} break
            }
        }
        resize $inst [dict get $before $key]
    }
    # Each leaf takes its nearest choice that does not pass the target by more than the
    # overshoot, or else its fastest head without a pad.
    set changed 0
    set pads 0
    set lines {}
    foreach key $todo {
        set inst [leaf_head $key]
        set kind [expr {[string match *dlclkp* [dict get $before $key]] ? "gate" : "buffer"}]
        set best [list [lindex [dict get $sizes $kind] end] ""]
        set best_off ""
        if {[dict exists $options $key]} {
            dict for {choice late} [dict get $options $key] {
                if {$late > $target + $overshoot} continue
                if {$best_off eq "" || abs($late - $target) < $best_off} {
                    set best $choice
                    set best_off [expr {abs($late - $target)}]
                }
            }
        }
        lassign $best head master
        lappend lines [format "%s\t%s\t%s\t%s" $key $head [expr {$master eq "" ? "-" : $master}] \
            [expr {$best_off eq "" ? "-" : [dict get $options $key $best]}]]
        resize $inst $head
        set pad [[ord::get_db_block] findInst cal_clk_trim_$key]
        if {$pad ne "NULL" && ![dict exists $padded $key]} {
            # A pad from an earlier pass that was not timed again keeps its size
            set master [[$pad getMaster] getName]
        } elseif {[dict exists $padded $key]} {
            set pad [dict get $padded $key]
            if {$master eq ""} {
                untrim_pad $key $pad
            } else {
                $pad swapMaster [[ord::get_db] findMaster $master]
                $pad setDoNotTouch 1
            }
        }
        if {$master ne ""} {
            incr pads
        }
        if {$head ne [dict get $before $key] || $master ne ""} {
            incr changed
        }
    }
    if {$log ne ""} {
        set out [open $log w]
        puts $out "# leaf\thead\tpad\ttimed latest sink ns"
        puts $out [join $lines \n]
        close $out
    }
    list $changed $pads
}

# Early leaves
# Some leaves stay early after the trim, since the fastest pad that fits behind their head
# passes the target (in run r22 a leaf of a drive-1 gate copy stayed 0.18 ns early, and the
# latest sinks of ten leaves lay 0.13 ns or more before the target). Each leaf whose latest sink
# lies more than the margin before the target takes the leaf buffer size whose latest sink comes
# nearest the target without passing it by more than the overshoot, among the sizes whose
# output slew stays within the limit; a leaf that took a weaker size
# before and has come out late since takes the same choice, or else its fastest size. The sizes
# come strongest first. Each leaf is timed by its own sinks, since a weaker buffer also slows
# its wire. Returns the number of leaves resized.
proc lift_early_leaves {leaves target margin overshoot sizes slew_limit lag} {
    set changed 0
    foreach key $leaves {
        set inst [[leaf_output $key] getInst]
        set before [[$inst getMaster] getName]
        set now [leaf_late $key $lag]
        set early [expr {$now < $target - $margin}]
        set late [expr {$before ne [lindex $sizes 0] && $now > $target + $overshoot}]
        if {!$early && !$late} continue
        set best ""
        set fastest ""
        foreach master $sizes {
            resize $inst $master
            if {$master ne [lindex $sizes 0] && [output_slew $inst] > $slew_limit} continue
            set arrival [tcl::mathfunc::max {*}[sink_arrivals [leaf_net $key]]]
            if {$fastest eq "" || $arrival < $fastest_arrival} {
                set fastest $master
                set fastest_arrival $arrival
            }
            if {$arrival <= $target + $overshoot && ($best eq "" || abs($arrival - $target) < $best_off)} {
                set best $master
                set best_off [expr {abs($arrival - $target)}]
            }
        }
        if {$best eq ""} {
            set best $fastest
        }
        resize $inst $best
        if {$best ne $before} {
            incr changed
        }
    }
    return $changed
}

# Leaf trim on the routed pads
# On their routed wires some pads come out later than timed on the estimate (up to 0.1 ns in a
# trial). Each leaf whose latest sink now passes the target by more than the overshoot takes the
# faster pad that comes nearest the target without passing it. Where no pad does so at the
# head's present size, every head size is tried with every pad and without a pad, among those
# that keep the head's output slew within the limit, and the latest choice that does not pass
# is taken, or else the fastest. A late leaf without a pad takes the head size that comes
# nearest without passing, or else the fastest. With a margin, the choice must stay that much
# under the target and overshoot, while the leaves that pass them are the same; each change is
# logged. Returns the number of leaves changed.
proc correct_leaves {leaves target overshoot pad_cells sizes lag slew_limit {margin 0.0}} {
    set block [ord::get_db_block]
    set changed 0
    set aim [expr {$target + $overshoot - $margin}]
    foreach key $leaves {
        set now [leaf_late $key $lag]
        if {$now <= $target + $overshoot} continue
        set pad [$block findInst cal_clk_trim_$key]
        if {$pad eq "NULL"} {
            set inst [leaf_head $key]
            set before [[$inst getMaster] getName]
            set kind [expr {[string match *dlclkp* $before] ? "gate" : "buffer"}]
            set best $before
            set best_late $now
            foreach head [dict get $sizes $kind] {
                resize $inst $head
                set late [leaf_late $key $lag]
                if {($best_late > $aim && $late < $best_late)
                        || ($late <= $aim && $late > $best_late)} {
                    set best $head
                    set best_late $late
                }
            }
            resize $inst $best
            if {$best ne $before} {
                incr changed
                puts [format "leaf %s: %.3f ns, head %s to %s, timed %.3f ns" $key $now $before $best $best_late]
            }
            continue
        }
        set before [[$pad getMaster] getName]
        $pad setDoNotTouch 0
        set options {}
        foreach master $pad_cells {
            $pad swapMaster [[ord::get_db] findMaster $master]
            dict set options $master [leaf_late $key $lag]
        }
        $pad swapMaster [[ord::get_db] findMaster $before]
        set best ""
        set fastest ""
        dict for {master late} $options {
            if {$fastest eq "" || $late < [dict get $options $fastest]} {
                set fastest $master
            }
            if {$late <= $aim && ($best eq "" || $late > [dict get $options $best])} {
                set best $master
            }
        }
        if {$best eq ""} {
            # No pad comes under the aim at the head's present size: every head size with
            # every pad, then without a pad. The present choice stands if nothing is faster.
            set inst [leaf_head $key]
            set head_before [[$inst getMaster] getName]
            set kind [expr {[string match *dlclkp* $head_before] ? "gate" : "buffer"}]
            set choices [list [list $head_before $before $now]]
            foreach head [dict get $sizes $kind] {
                resize $inst $head
                foreach master $pad_cells {
                    $pad swapMaster [[ord::get_db] findMaster $master]
                    if {[output_slew $inst] <= $slew_limit} {
                        lappend choices [list $head $master [leaf_late $key $lag]]
                    }
                }
            }
            resize $inst $head_before
            $pad swapMaster [[ord::get_db] findMaster $before]
            untrim_pad $key $pad
            foreach head [dict get $sizes $kind] {
                resize $inst $head
                if {[output_slew $inst] <= $slew_limit} {
                    lappend choices [list $head "" [leaf_late $key $lag]]
                }
            }
            set pick ""
            set quickest ""
            foreach choice $choices {
                set late [lindex $choice 2]
                if {$quickest eq "" || $late < [lindex $quickest 2]} {
                    set quickest $choice
                }
                if {$late <= $aim && ($pick eq "" || $late > [lindex $pick 2])} {
                    set pick $choice
                }
            }
            if {$pick eq ""} {
                set pick $quickest
            }
            lassign $pick head master late
            resize $inst $head
            if {$master ne ""} {
                set pad [trim_pad $key $master]
                $pad setDoNotTouch 1
                set after $master
            } else {
                set after "no pad"
            }
            set after [format "%s, head %s to %s, timed %.3f ns" $after $head_before $head $late]
        } else {
            $pad swapMaster [[ord::get_db] findMaster $best]
            $pad setDoNotTouch 1
            set after "$best, timed [format %.3f [dict get $options $best]] ns"
        }
        puts [format "leaf %s: %.3f ns, pad %s to %s" $key $now $before $after]
        incr changed
    }
    return $changed
}

# Slew and load of a clock gate's branch on the hclk tree
# The tree stage builds the gate's branch by hand and the repairs leave clock nets alone, so the
# stage checks the gate and every clock buffer below it: the worst slew at the loads of each
# against the given limit, and the load on each output against its cell's own limit, on the
# estimate. It stops if one is missed, and if a figure can't be read.
proc check_gate_branch {gates slew_limit} {
    set block [ord::get_db_block]
    if {[llength $gates] == 0} {
        error "check_gate_branch: no clock gate to check"
    }
    set faults {}
    set checked 0
    foreach gate $gates {
        set queue [list $gate]
        while {[llength $queue] > 0} {
            set name [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "check_gate_branch: no instance $name"
            }
            set out [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
            set net [get_nets -of_objects $out]
            with_output_to_variable text {
                report_check_types -max_capacitance -net $net -max_count 1000 -digits 4
            }
            set load ""
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line \
                        -> pin limit value slack verdict]} {
                    set load [list $value $limit $verdict]
                }
            }
            if {$load eq ""} {
                error "check_gate_branch: no load figure for [get_full_name $net]"
            }
            lassign $load value limit verdict
            set slew [output_slew $inst]
            puts [format "clock gate branch %s: slew %.3f ns at its loads (at most %.3f), load %s pF (at most %s)" \
                $name $slew $slew_limit $value $limit]
            if {$slew > $slew_limit || $verdict eq "VIOLATED"} {
                lappend faults $name
            }
            incr checked
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal]} continue
                foreach sink [[$term getNet] getITerms] {
                    if {[$sink isInputSignal]
                            && [string match *clkbuf* [[[$sink getInst] getMaster] getName]]} {
                        lappend queue [[$sink getInst] getName]
                    }
                }
            }
        }
    }
    puts "clock gate branch: $checked drivers checked"
    if {[llength $faults] > 0} {
        error "check_gate_branch: slew or load over the limit at [join $faults {, }]"
    }
}

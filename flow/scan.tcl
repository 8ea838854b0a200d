# Scan flops and chains, by odb
# scan_replace_flops runs after the floorplan, scan_stitch_chains after global placement.

proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix name]} {
        return NULL
    }
    [ord::get_db] findMaster ${prefix}s$name
}

proc scan_is_flop {inst} {
    set name [[$inst getMaster] getName]
    expr {[regexp {^sky130_fd_sc_hd__s?e?df} $name] && [$inst findITerm Q] ne "NULL"}
}

proc scan_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return $driver
        }
    }
    return NULL
}

# Clock domain of a register: the first cell or port up the clock pin that is no buffer,
# inverter or clock gate, and the active edge.
proc scan_domain {inst} {
    set clock [$inst findITerm CLK]
    set edge rise
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
        set edge fall
    }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $clock]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} {
                return [list none [$net getName] $edge]
            }
            return [list port [[lindex [$net getBTerms] 0] getName] $edge]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(clk)?(buf|inv|dlygate)} $master]} {
            set clock [$cell findITerm A]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set clock [$cell findITerm CLK]
        } else {
            return [list cell [$cell getName]/[[$driver getMTerm] getName] $edge]
        }
        set net [$clock getNet]
    }
    return [list none none $edge]
}

# A reset synchronizer loads a constant 1 into its first stage, and its second stage takes the
# first stage on the same asynchronous reset.
proc scan_reset_sync_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![scan_is_flop $inst]} continue
        set driver [scan_driver [$inst findITerm D]]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "HI"} continue
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        dict set found [$inst getName] 1
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL"} continue
        foreach load [$q_net getITerms] {
            set next [$load getInst]
            set next_reset [$next findITerm RESET_B]
            if {[[$load getMTerm] getName] eq "D" && [scan_is_flop $next]
                    && $next_reset ne "NULL" && [$next_reset getNet] eq [$reset getNet]} {
                dict set found [$next getName] 1
            }
        }
    }
    return $found
}

# The scan flop has more pins than the plain one, so it replaces it under the same name.
proc scan_swap {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    return $scan_flop
}

proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        set scan_enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $scan_enable
    }
    set reset_sync [scan_reset_sync_flops]
    set counts [dict create replaced 0 clock_mux 0 reset_sync 0 no_twin 0]

    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        if {[regexp {__s} [[$inst getMaster] getName]]} continue
        if {[lindex [scan_domain $inst] 0] eq "port"} {
            # clock mux flops run on clk_sa and clk_sb in every mode
            dict incr counts clock_mux
            continue
        }
        if {[dict exists $reset_sync [$inst getName]]} {
            dict incr counts reset_sync
            continue
        }
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            dict incr counts no_twin
            puts "scan: no scan flop for [$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        set scan_flop [scan_swap $inst $twin]
        [$scan_flop findITerm SCE] connect $scan_enable
        dict incr counts replaced
    }
    puts "scan: replaced [dict get $counts replaced] flops; left out [dict get $counts clock_mux] clock mux,\
        [dict get $counts reset_sync] reset synchronizer and [dict get $counts no_twin] other flops"
}

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# A synchronizer's first stage takes its data from another clock domain or from a port.
proc scan_takes_crossing {inst domain domains} {
    set driver [scan_driver [$inst findITerm D]]
    if {$driver eq "NULL"} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    }
    set source [$driver getInst]
    expr {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne $domain}
}

proc scan_tied {inst} {
    set driver [scan_driver [$inst findITerm D]]
    expr {$driver ne "NULL" && [[$driver getMTerm] getName] in {HI LO}}
}

proc scan_stitch_chains {chain_count lockup_master buffer_master column_width report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {int($column_width * $dbu)}]

    # Scan flops by domain, each in a snake through columns of the die
    set domains {}
    set by_domain {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst] || [$inst findITerm SCD] eq "NULL"} continue
        set domain [scan_domain $inst]
        dict set domains [$inst getName] $domain
        lassign [scan_location $inst] x y
        set band [expr {$x / $column}]
        set key [expr {$band % 2 ? -$y : $y}]
        dict lappend by_domain $domain [list $band $key $inst]
    }
    set ordered {}
    foreach domain [lsort [dict keys $by_domain]] {
        set flops {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_domain $domain]]] {
            lappend flops [lindex $entry 2]
        }
        lappend ordered [list [llength $flops] $domain $flops]
    }
    set ordered [lsort -integer -decreasing -index 0 $ordered]

    # Every chain begins and ends on a flop of the largest domain, so the scan ports are timed
    # against one clock in the functional modes. The other domains go as one run into the middle
    # chains, which costs a lockup latch at each change of clock tree.
    set primary [lindex $ordered 0 2]
    set secondary {}
    foreach entry [lrange $ordered 1 end] {
        set secondary [concat $secondary [lindex $entry 2]]
    }
    set total [expr {[llength $primary] + [llength $secondary]}]
    set lengths {}
    set shares {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        lappend shares 0
    }
    set left [llength $secondary]
    set chain [expr {$chain_count / 2}]
    while {$left > 0} {
        set share [expr {min($left, [lindex $lengths $chain] - 2)}]
        lset shares $chain $share
        incr left -$share
        set chain [expr {($chain + 1) % $chain_count}]
    }

    set chains {}
    set next_primary 0
    set next_secondary 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [lindex $lengths $chain]
        set share [lindex $shares $chain]
        set head [expr {($length - $share) / 2}]
        set tail [expr {$length - $share - $head}]
        set members [concat \
            [lrange $primary $next_primary [expr {$next_primary + $head - 1}]] \
            [lrange $secondary $next_secondary [expr {$next_secondary + $share - 1}]] \
            [lrange $primary [expr {$next_primary + $head}] [expr {$next_primary + $head + $tail - 1}]]]
        incr next_primary [expr {$head + $tail}]
        incr next_secondary $share

        # No chain ends on the first stage of a synchronizer, nor on a flop whose D is tied, since
        # a metal change may make a spare flop one.
        for {set back [expr {$length - 1}]} {$back > $length - $tail} {incr back -1} {
            set candidate [lindex $members $back]
            if {![scan_takes_crossing $candidate [dict get $domains [$candidate getName]] $domains]
                    && ![scan_tied $candidate]} break
        }
        set members [concat [lreplace $members $back $back] [list [lindex $members $back]]]
        lappend chains $members
    }

    # Stitching, with a lockup latch wherever the chain changes clock tree
    set lockup [[ord::get_db] findMaster $lockup_master]
    set buffer [[ord::get_db] findMaster $buffer_master]
    set latches 0
    set file [open $report w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set previous_net [scan_port_net "scan_in\[$chain\]"]
        set previous NULL
        foreach inst $members {
            if {$previous ne "NULL" && [dict get $domains [$previous getName]] ne [dict get $domains [$inst getName]]} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_$latches"]
                lassign [scan_location $previous] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block "scan_lockup_${latches}_q"]
                [$latch findITerm Q] connect $previous_net
                puts $file "lockup [$latch getName] in chain $chain from [lindex [dict get $domains [$previous getName]] 1]\
                    to [lindex [dict get $domains [$inst getName]] 1]"
                incr latches
            }
            [$inst findITerm SCD] connect $previous_net
            set previous_net [scan_q_net $inst]
            set previous $inst
        }

        # The scan output was tied low in the netlist; its driver gives way to a buffer from the chain
        set out_net [scan_port_net "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                scan_remove_if_unused $old
            }
        }
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        lassign [scan_location $previous] x y
        $out_buffer setLocation $x $y
        $out_buffer setPlacementStatus PLACED
        [$out_buffer findITerm A] connect $previous_net
        [$out_buffer findITerm X] connect $out_net
        puts $file [string map {\\ ""} "chain $chain length [llength $members]\
            first [[lindex $members 0] getName] last [[lindex $members end] getName]"]
    }
    close $file
    puts "scan: $chain_count chains of [expr {$total / $chain_count}] to\
        [expr {($total + $chain_count - 1) / $chain_count}] flops, $latches lockup latches"
}

# A cell whose outputs drive nothing goes, and so does a tie cell that fed only it.
proc scan_remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] == 1} {
            set driver [lindex [$net getITerms] 0]
            if {[llength [$net getBTerms]] == 0 && [$driver isOutputSignal]} {
                set tie [$driver getInst]
                $driver disconnect
                odb::dbNet_destroy $net
                scan_remove_if_unused $tie
            }
        } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

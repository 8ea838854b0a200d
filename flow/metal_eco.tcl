# Functional change in metal only: the patch goes onto spare cells of the base layout

source flow/settings.tcl
set_thread_count $thread_count
set work_dir $::env(METAL_WORK)
source $work_dir/patch.tcl

read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set changed {}

proc mark_changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] 1
    }
}

proc find_iterm {name} {
    set split [string last / $name]
    set inst [$::block findInst [string range $name 0 $split-1]]
    if {$inst eq "NULL"} {
        error "metal: no instance [string range $name 0 $split-1]"
    }
    set iterm [$inst findITerm [string range $name $split+1 end]]
    if {$iterm eq "NULL"} {
        error "metal: no pin $name"
    }
    return $iterm
}

# Net of a source: a new net of the patch, the net on a pin of the base, or a port's net
proc source_net {source} {
    lassign [split $source :] kind name
    switch $kind {
        new {
            if {[dict exists $::kept_outputs $name]} {
                return [dict get $::kept_outputs $name]
            }
            set net [$::block findNet metal_$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block metal_$name]
            }
            return $net
        }
        pin {
            set net [[find_iterm $name] getNet]
            if {$net eq "NULL"} {
                error "metal: pin $name has no net"
            }
            return $net
        }
        port {
            return [[$::block findBTerm $name] getNet]
        }
    }
    error "metal: source $source"
}

# Spares that the placement chose for the patch's gates
set report [open $work_dir/spares_used.txt w]
foreach gate $patch_gates {
    lassign $gate id type pins name spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$type"} {
        error "metal: $spare is no spare $type for gate $id"
    }
    dict set gate_cell $id $inst
    puts $report [format "%-12s %-10s %s" $id $type $spare]
}
close $report

# A spare flop's output already drives the next flop of its scan chain, so a new register on it
# keeps that net and its loads join it.
set kept_outputs {}
foreach gate $patch_gates {
    lassign $gate id type pins
    foreach {pin source} $pins {
        set net [[[dict get $gate_cell $id] findITerm $pin] getNet]
        if {$source eq "new:$id" && $net ne "NULL"} {
            dict set kept_outputs $id $net
        }
    }
}

# A new register takes a spare flop, whose clock and reset come from the base: they must be those
# of the register that the new netlist gives it, traced back through buffers and inverters.
proc signal_root {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "[lmap bterm [$net getBTerms] {$bterm getName}] $inverted"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__[a-z]*(buf|inv|dly)[a-z0-9]*_\d+$} $master] || [$inst findITerm A] eq "NULL"} {
            return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
        }
        if {[string match *inv* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}
foreach register $patch_clocks {
    lassign $register id clock reset
    set inst [dict get $gate_cell $id]
    foreach {pin reference} [list CLK $clock RESET_B $reset] {
        if {$reference eq "-"} {
            error "metal: register $id has no reset, and spare flop [$inst getName] has one"
        }
        set spare_root [signal_root [[$inst findITerm $pin] getNet]]
        set wanted_root [signal_root [[find_iterm $reference] getNet]]
        if {$spare_root ne $wanted_root} {
            error "metal: spare flop [$inst getName] has $pin from $spare_root, register $id needs $wanted_root"
        }
    }
}

# Connections
# A spare's input leaves its tie for the patch's net; inputs that the patch holds at 0 stay on
# the tie, and those held at 1 move to the tie's other output.
foreach gate $patch_gates {
    lassign $gate id type pins
    set inst [dict get $gate_cell $id]
    $inst setDoNotTouch 0
    regexp {^(spare_p?\d+)_} [$inst getName] -> cluster
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {$source eq "const:0"} {
            continue
        }
        set old [$iterm getNet]
        if {$source eq "const:1"} {
            set net [$block findNet ${cluster}_high]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${cluster}_high]
                set tie [$block findInst ${cluster}_tie]
                $tie setDoNotTouch 0
                [$tie findITerm HI] connect $net
            }
        } else {
            set net [source_net $source]
        }
        if {$old ne "NULL"} {
            if {[$old getName] eq [$net getName]} continue
            $old setDoNotTouch 0
            $iterm disconnect
            mark_changed $old
        }
        $iterm connect $net
        mark_changed $net
    }
}

# Registers of the base whose inputs change
foreach sink $patch_sinks {
    lassign $sink name source
    set iterm [find_iterm $name]
    set old [$iterm getNet]
    set net [source_net $source]
    if {$old ne "NULL"} {
        $iterm disconnect
        mark_changed $old
    }
    $iterm connect $net
    mark_changed $net
}

# Metal revision: each changed bit moves from one output of its tie cell to the other.
foreach tie $patch_ties {
    lassign $tie name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no revision tie $name"
    }
    set net [[$inst findITerm $from] getNet]
    if {$net eq "NULL"} {
        error "metal: $name/$from drives nothing"
    }
    [$inst findITerm $from] disconnect
    [$inst findITerm $to] connect $net
    mark_changed $net
}

# The changed nets lose their wires and are routed anew; nothing else moves.
set names [lsort [dict keys $changed]]
set file [open $work_dir/changed_nets.txt w]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
puts "metal: [llength $patch_gates] gates on spares, [llength $patch_sinks] register inputs, [llength $patch_ties] revision bits, [llength $names] nets to route"
write_def $work_dir/patched.def

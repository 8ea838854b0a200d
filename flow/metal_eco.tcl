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

proc place_of {source} {
    lassign [split $source :] kind name
    if {$kind eq "pin"} {
        lassign [[find_iterm $name] getAvgXY] found x y
        return [list $x $y]
    }
    return {}
}

# Spares by type, with their places
# A spare whose pin the router found shut in by other nets' wires, in an earlier try, is passed
# over.
set blocked {}
if {[file exists $work_dir/spares_blocked.txt]} {
    set file [open $work_dir/spares_blocked.txt]
    set blocked [read $file]
    close $file
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> cluster type]} continue
    if {[$inst getName] in $blocked} continue
    lassign [$inst getLocation] x y
    dict lappend spares $type [list $inst $x $y]
}

# Each gate goes to the nearest free spare of its type, seen from the base pins and the gates
# placed before it that it reads or drives. A gate that touches nothing placed yet aims at the
# patch's centre.
set all_places {}
foreach gate $patch_gates {
    lassign $gate id type pins
    foreach {pin source} $pins {
        lappend all_places {*}[place_of $source]
    }
}
foreach sink $patch_sinks {
    lassign $sink name source
    lassign [[find_iterm $name] getAvgXY] found x y
    lappend all_places $x $y
}
proc centre {places} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {x y} $places {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set patch_centre [centre $all_places]

set used {}
set cluster_use {}
set gate_place {}

# Readers of each new net, to aim a gate at the gates that it drives
set readers {}
foreach gate $patch_gates {
    lassign $gate id type pins
    foreach {pin source} $pins {
        if {[string match new:* $source] && $source ne "new:$id"} {
            dict lappend readers $source $id
        }
    }
}

# Types with the fewest spares go first, then the gates tied most to the base.
set order [lsort -command {apply {{a b} {
    set count_a [llength [expr {[dict exists $::spares [lindex $a 1]] ? [dict get $::spares [lindex $a 1]] : {}}]]
    set count_b [llength [expr {[dict exists $::spares [lindex $b 1]] ? [dict get $::spares [lindex $b 1]] : {}}]]
    expr {$count_a - $count_b}
}}} $patch_gates]

set report [open $work_dir/spares_used.txt w]
foreach gate $order {
    lassign $gate id type pins
    set places {}
    foreach {pin source} $pins {
        lappend places {*}[place_of $source]
        if {[string match new:* $source]} {
            set other [string range $source 4 end]
            if {[dict exists $gate_place $other]} {
                lappend places {*}[dict get $gate_place $other]
            }
            foreach sink $patch_sinks {
                lassign $sink name sink_source
                if {$sink_source eq $source} {
                    lassign [[find_iterm $name] getAvgXY] found x y
                    lappend places $x $y
                }
            }
        }
    }
    if {[dict exists $readers new:$id]} {
        foreach reader [dict get $readers new:$id] {
            if {[dict exists $gate_place $reader]} {
                lappend places {*}[dict get $gate_place $reader]
            }
        }
    }
    lassign [expr {[llength $places] ? [centre $places] : $patch_centre}] target_x target_y
    set best ""
    foreach candidate [expr {[dict exists $spares $type] ? [dict get $spares $type] : {}}] {
        lassign $candidate inst x y
        if {[dict exists $used [$inst getName]]} continue
        regexp {^(spare_\d+)_} [$inst getName] -> cluster
        if {[dict exists $cluster_use $cluster] && [dict get $cluster_use $cluster] >= $metal_cluster_gates} continue
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no free spare of type $type for gate $id"
    }
    dict set used [$best getName] $id
    regexp {^(spare_\d+)_} [$best getName] -> cluster
    dict incr cluster_use $cluster
    dict set gate_cell $id $best
    dict set gate_place $id [lrange [$best getLocation] 0 1]
    puts $report [format "%-12s %-10s %-28s %8.1f um from its target" $id $type [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
close $report

# Connections
# A spare's input leaves its tie for the patch's net; inputs that the patch holds at 0 stay on
# the tie, and those held at 1 move to the tie's other output.
foreach gate $patch_gates {
    lassign $gate id type pins
    set inst [dict get $gate_cell $id]
    $inst setDoNotTouch 0
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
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

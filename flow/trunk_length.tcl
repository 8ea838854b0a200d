# Lengths of the first cal_clk trunk wires
# The two wires from the clock mux to the halves of the die are the longest of the tree, and
# every cal_clk sink's insertion delay runs through one of them. The routing stage bounds each at
# a share over the box round its pins, and checks the routed wire against that bound.

# The nets driven by the two first trunk buffers
proc trunk_first_nets {} {
    return [get_nets -of_objects [get_pins cal_clk_trunk_?/X]]
}

# Half the perimeter of the box round the centres of a net's pins, in microns
proc pin_box_length {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "trunk length: no net $net_name"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] < 2} {
        error "trunk length: net $net_name has [llength $xs] pins"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set dbu [$block getDbUnitsPerMicron]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Length bound of each first trunk net: name -> microns
proc trunk_length_bounds {factor} {
    set bounds {}
    foreach net [trunk_first_nets] {
        set name [get_full_name $net]
        dict set bounds $name [expr {$factor * [pin_box_length $name]}]
    }
    if {[dict size $bounds] != 2} {
        error "trunk length: [dict size $bounds] first trunk nets, not 2"
    }
    return $bounds
}

# Routed length of each bounded net against its bound; an error names each that is over it or
# has no wire.
proc check_trunk_lengths {bounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set over {}
    dict for {name bound} $bounds {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend over "$name: no such net"
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend over "$name: no wire"
            continue
        }
        set length [expr {[$wire getLength] / double($dbu)}]
        puts [format "trunk length: %s %.1f um, bound %.1f um (pins' box %.1f um)" \
            $name $length $bound [pin_box_length $name]]
        if {$length > $bound} {
            lappend over [format "%s: %.1f um over the bound of %.1f um" $name $length $bound]
        }
    }
    if {[llength $over] > 0} {
        error "trunk length: [join $over {; }]"
    }
}

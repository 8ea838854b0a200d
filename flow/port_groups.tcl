# Path groups of the ports, and the worst slack of every group

set port_groups {
    rc_in        from {rc_in*}
    rc_out       to   {rc_out*}
    dec_in       from {dec_valid dec_sof dec_i* dec_q*}
    gd_out       to   {gd_valid gd_data*}
    gd_ready     from {gd_ready}
    ahb_in       from {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
    ahb_out      to   {hrdata* hreadyout hresp}
    hresetn      from {hresetn}
    scan_in      from {scan_in*}
    scan_out     to   {scan_out*}
    select_reset from {cal_clk_sel cal_rst_n}
}

foreach {group side ports} $port_groups {
    group_path -name $group -$side [get_ports $ports]
}

# Worst setup and hold slack of each group, and the credit for clock reconvergence pessimism on
# that path, one line a group; "-" where a group has no path
proc group_slacks {file} {
    set slacks {}
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -format slack_only -digits 3
        }
        foreach line [split $text \n] {
            if {[regexp {^(\S.*?)\s+([-\d.]+)$} $line -> group slack]} {
                with_output_to_variable path {
                    report_checks -path_delay $side -path_group $group -format full -digits 3
                }
                set credit 0.000
                regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $path -> credit
                dict set slacks [string map {" " _} $group] $side [list $slack [expr {abs($credit)}]]
            }
        }
    }
    set out [open $file w]
    puts $out [format "%-16s %9s %9s %9s %9s" group setup_ns crpr_ns hold_ns crpr_ns]
    dict for {group values} $slacks {
        set fields [list $group]
        foreach side {max min} {
            if {[dict exists $values $side]} {
                lappend fields {*}[dict get $values $side]
            } else {
                lappend fields - -
            }
        }
        puts $out [format "%-16s %9s %9s %9s %9s" {*}$fields]
    }
    close $out
}

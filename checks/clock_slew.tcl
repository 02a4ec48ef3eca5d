# Clock slew at every pin of the clock tree

# Propagate every real clock
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Report the clock-path limits that the constraints set
# OpenSTA applies a -clock_path limit only to ideal clock pins, so with
# propagated clocks its own check takes the data-path limit instead. The
# calls were recorded while the constraints were read, and are applied here.
set clock_limits [dict create]
foreach call $::clock_slew_limit_calls {
    set flags {}
    set words {}
    foreach word $call {
        if {$word in {-clock_path -data_path -rise -fall}} {
            lappend flags $word
        } else {
            lappend words $word
        }
    }
    if {[llength $words] != 2} {
        error "clock_slew: cannot read set_max_transition $call"
    }
    lassign $words value objects
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
        continue
    }
    set edges {rise fall}
    if {"-rise" in $flags && "-fall" ni $flags} {
        set edges rise
    } elseif {"-fall" in $flags && "-rise" ni $flags} {
        set edges fall
    }
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
        set name [get_name $clock]
        foreach edge $edges {
            set key "$name $edge"
            if {![dict exists $clock_limits $key] || $value < [dict get $clock_limits $key]} {
                dict set clock_limits $key $value
            }
        }
    }
}
dict for {key value} $clock_limits {
    puts "clock_slew: clock_limit $key $value"
}

# Read the timer's own limit of each pin
# It takes the tightest of Liberty's and the constraints' design and port limits.
# The report goes to a file, since it bypasses Tcl's output.
close [file tempfile report_file clock_slew.rpt]
proc timer_limits {net} {
    report_check_types -max_slew -net $net -max_count 100000 > $::report_file
    set channel [open $::report_file]
    set report [read $channel]
    close $channel
    set limits [dict create]
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit]} {
            dict set limits $name $limit
        } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^(-+|Pin\s+Limit\s+Slew\s+Slack)$} $line]} {
            error "clock_slew: unread line of the slew check on [get_full_name $net]: $line"
        }
    }
    return $limits
}

# Name the kind of a pin on the tree
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
proc pin_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in {asd_row asd_fe}} {
        return partition
    }
    if {$master eq "fakeregfile_128x64"} {
        return sram
    }
    if {[string match "ICG*" $master]} {
        return gate
    }
    if {[dict exists $::register_pins [get_full_name $pin]]} {
        return register
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return buffer
    }
    return logic
}

# Find the pins that a clock reaches as a clock
# Register outputs carry data, so the tree ends at the clock pins.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
        lappend tree_pins $pin
    }
}
puts "clock_slew: [llength $tree_pins] pins on the clock tree"

# Report each pin's slew and limits, net by net
set nets [dict create]
foreach pin $tree_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        error "clock_slew: [get_full_name $pin] is on no net"
    }
    dict lappend nets [get_full_name $net] $pin
}
dict for {net_name pins} $nets {
    set limits [timer_limits [get_nets -of_objects [lindex $pins 0]]]
    foreach pin $pins {
        set name [get_full_name $pin]
        set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "-"}]
        set clock_limit [dict create rise - fall -]
        foreach clock [get_property $pin clocks] {
            foreach edge {rise fall} {
                set key "[get_name $clock] $edge"
                if {![dict exists $clock_limits $key]} {
                    continue
                }
                set value [dict get $clock_limits $key]
                if {[dict get $clock_limit $edge] eq "-" || $value < [dict get $clock_limit $edge]} {
                    dict set clock_limit $edge $value
                }
            }
        }
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts [format "clock_slew: pin %s %s %.2f %.2f %s %s %s %s %s" [pin_kind $pin] [get_property $pin direction] \
            $rise $fall $limit [dict get $clock_limit rise] [dict get $clock_limit fall] $name $net_name]
    }
}

# Report the slew at each clock source port
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[llength [get_ports -quiet $name]]} {
            set port [get_ports $name]
            set rise [get_property $port slew_max_rise]
            set fall [get_property $port slew_max_fall]
            puts [format "clock_slew: port %s %.2f %.2f %s" [get_name $clock] $rise $fall $name]
        }
    }
}
file delete $report_file
puts "clock_slew: done"

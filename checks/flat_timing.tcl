# Flat timing figures

# Propagate every real clock
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
        puts "flat_timing: clock [get_name $clock] propagated"
    }
}

# Name the group of an endpoint by its partition instance
proc endpoint_group {name} {
    set instance [lindex [split $name /] 0]
    if {$instance ne $name && $instance in $::partition_instances} {
        return $instance
    }
    return own
}

# Gather endpoint slack by group
# Unconstrained endpoints report a huge slack and are left out.
foreach side {setup hold} property {slack_max slack_min} {
    set figures [dict create]
    foreach group [concat $::partition_instances own] {
        dict set figures $group [dict create worst "" tns 0.0 count 0 violating 0 at -]
    }
    foreach pin [sta::endpoints] {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        set name [get_full_name $pin]
        set group [endpoint_group $name]
        dict with figures $group {
            incr count
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr violating
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set at $name
            }
        }
    }
    dict for {group values} $figures {
        dict with values {
            if {$count == 0} {
                puts "flat_timing: slack $side $group none"
            } else {
                puts [format "flat_timing: slack %s %s worst %.2f tns %.2f endpoints %d violating %d at %s" \
                    $side $group $worst $tns $count $violating $at]
            }
        }
    }
}

# Cross-check the whole design with the timer's own figures
puts [format "flat_timing: total setup worst %.2f tns %.2f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "flat_timing: total hold worst %.2f tns %.2f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Keep the worst paths of each group in the log
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1
puts "flat_timing: done"

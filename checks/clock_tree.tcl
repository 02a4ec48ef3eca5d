# Clock arrival at every sink

# Propagate every real clock
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Name the group of a sink by its partition instance
proc sink_group {name} {
    set instance [lindex [split $name /] 0]
    if {$instance ne $name && $instance in $::partition_instances} {
        return $instance
    }
    return own
}

# Print the early and late arrival of a rising edge at each pin
proc report_sinks {clock kind pins} {
    foreach pin $pins {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts "clock_tree: sink $clock $kind [sink_group $name] $early $late $name"
    }
}

# Find the register file clock pins
set sram_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
    foreach name {rclk wclk} {
        lappend sram_pins [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
    }
}
foreach pin $sram_pins {
    set is_sram([get_full_name $pin]) 1
}
puts "clock_tree: [llength $sram_pins] register file clock pins"

# Report each clock's source and sinks
# Flip-flops on a falling edge would need the other edge's arrival, so they
# are counted and refused rather than measured.
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set early [get_property $source arrival_min_rise]
        set late [get_property $source arrival_max_rise]
        puts "clock_tree: source $name $early $late [get_full_name $source]"
    }
    set falling [all_registers -fall_clock $name -edge_triggered -clock_pins]
    puts "clock_tree: falling $name [llength $falling]"
    set registers {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set pin_name [get_full_name $pin]
        set clocked($pin_name) 1
        if {![info exists is_sram($pin_name)]} {
            lappend registers $pin
        }
    }
    report_sinks $name register $registers
    set srams {}
    foreach pin $sram_pins {
        foreach reaching [get_property $pin clocks] {
            if {[get_name $reaching] eq $name} {
                lappend srams $pin
                set clocked([get_full_name $pin]) 1
            }
        }
    }
    report_sinks $name sram $srams
}

# Count sinks that no clock reaches
foreach pin [concat [all_registers -edge_triggered -clock_pins] $sram_pins] {
    if {![info exists clocked([get_full_name $pin])]} {
        puts "clock_tree: unclocked [get_full_name $pin]"
    }
}
puts "clock_tree: done"

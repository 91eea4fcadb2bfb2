foreach lib $::env(LIB_FILES) { read_liberty $lib }
# A routed database is timed with its tree and extracted wires, a placed one
# with ideal clocks and estimated wires.
if {[info exists ::env(SPEF)]} {
    read_db $::env(DB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
} else {
    read_db $::env(RESULTS_DIR)/place.odb
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

proc worst_setup {name pins} {
    if {[llength $pins] == 0} {
        puts [format "%-10s no endpoints found" $name]
        set ::failed 1
        return
    }
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set pin [get_full_name [get_property $path endpoint]]
        }
    }
    puts [format "%-10s endpoints %5d  worst setup slack %7.1f ps  at %s" $name [llength $pins] $worst $pin]
    if {$worst < $::min_slack} { set ::failed 1 }
}

# Both groups must meet setup; MIN_SLACK raises the bar to show the check failing.
set min_slack [expr {[info exists ::env(MIN_SLACK)] ? $::env(MIN_SLACK) : 0}]
set failed 0

# ENABLE GROUP
# The clones are the registers that sample the sample_en port directly.
set clone_inputs [get_fanout -from [get_ports sample_en] -endpoints_only -flat]
set clone_outputs {}
foreach pin $clone_inputs {
    set inst [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend clone_outputs $output
    }
}
# Scan inputs are left out, since the chains run through the clones too.
set enable_pins {}
foreach pin [get_fanout -from $clone_outputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} { lappend enable_pins $pin }
}
puts "enable clones: [llength $clone_inputs] registers"
worst_setup enable $enable_pins

# The group's worst above may start anywhere, a packet port for one. The worst
# path that starts at a clone names the enable's own budget.
set clone_clocks {}
foreach pin $clone_inputs {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        lappend clone_clocks $clock_pin
    }
}
set from_clones [find_timing_paths -from $clone_clocks -to $enable_pins -path_delay max -group_path_count 1]
if {[llength $from_clones] == 0} {
    puts [format "%-10s no path from the clones" enable_from_clones]
    set failed 1
} else {
    set path [lindex $from_clones 0]
    set slack [get_property $path slack]
    puts [format "%-10s endpoints %5d  worst setup slack %7.1f ps  at %s  from %s" enable_from_clones \
        [llength $enable_pins] $slack [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    if {$slack < $min_slack} { set failed 1 }
}

# BROADCAST GROUP
set broadcast_pins {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {![regexp {u_correlator.*[./]a_reg} $name]} { continue }
    if {![get_property [get_property $inst liberty_cell] is_sequential]} { continue }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend broadcast_pins $pin }
    }
}
worst_setup broadcast $broadcast_pins
if {$failed} { exit 1 }

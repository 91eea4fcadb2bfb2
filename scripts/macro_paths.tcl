# MACRO PATHS
# Hold into the macro pins and setup out of them, in one corner and one mode
# a session, with the flow's extracted parasitics or, with no SPEF, estimated
# wires.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# After the tree, before routing, the wires are estimated from placement.
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set macros [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $macros] != 16} { error "found [llength $macros] macros, not 16" }
set inputs {}
set outputs {}
set clocks {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} { lappend clocks $pin; continue }
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
}

proc paths {label side args} {
    set found [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 {*}$args]
    if {[llength $found] == 0} { error "no $label paths" }
    foreach path $found {
        puts [format "%s %s %s slack %7.1f ps  %s -> %s" $label $::env(MODE) $::env(CORNER) \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

paths hold_into_macros min -to $inputs
if {$::env(MODE) eq "func"} {
    paths setup_from_macros max -from $outputs
    paths setup_into_macros max -to $inputs
}

# Clock arrival at the macro pins against the registers', midway between
# early and late.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2.0}
}
set times [lsort -real [lmap pin $clocks { arrival $pin }]]
puts [format "macro clock %s %s arrival %.1f to %.1f ps" $::env(MODE) $::env(CORNER) [lindex $times 0] [lindex $times end]]

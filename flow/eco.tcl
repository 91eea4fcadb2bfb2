source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
set ::clock_tree_built 1
define_corners ss ff
foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
read_db $::env(INPUT_DIR)/route.odb
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform has one set of extraction rules, so both corners read the
# same parasitics. The SDC is read again on them, so that the port budgets
# count from the register nearest the extracted mean arrival.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# Sign-off's fast corner, with its own minimum-RC extraction, reads hold up
# to 1.6 ps below this one, so hold under the margin is repaired here too.
set hold_floor $hold_margin

proc timing_clean {stage} {
    set clean 1
    foreach corner {ss ff} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "worst %s setup %s %.1f ps, hold %s %.1f ps" $stage $corner $setup $corner $hold]
        if {$setup < 0 || $hold < $::hold_floor} { set clean 0 }
    }
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return $clean
}

proc report_markers {file} {
    set count 0
    if {[file exists $file]} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type*" $line]} { incr count }
        }
        close $handle
    }
    puts "drc markers after the eco route: $count"
}

# TIMING OF THE ROUTED DESIGN
# The routed database on disk keeps its patches whatever happens here.
extract $results/routed.spef

# ECO ROUND
# Leftover setup misses and hold under the floor are repaired on the extracted
# wires. Only the nets that the repair touched are routed again.
if {![timing_clean routed]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    report_markers $results/eco_drc.rpt
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Extraction drops the router's patches, so the results are written first.
    write_db      $results/final.odb
    write_def     $results/final.def
    write_verilog $results/final.v
    extract $results/final.spef
    timing_clean eco
} else {
    puts "eco round skipped: no setup miss and no hold under $hold_floor ps at either corner"
    # A copy keeps the date of its source, so it is dated anew for make.
    foreach kind {odb def v} {
        file copy -force $::env(INPUT_DIR)/route.$kind $results/final.$kind
        file mtime $results/final.$kind [clock seconds]
    }
    file copy -force $results/routed.spef $results/final.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

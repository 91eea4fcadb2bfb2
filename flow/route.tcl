source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
set ::clock_tree_built 1
define_corners ss ff
foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
read_db $::env(INPUT_DIR)/cts.odb
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_markers {file} {
    set count 0
    if {[file exists $file]} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type*" $line]} { incr count }
        }
        close $handle
    }
    puts "drc markers after detailed routing: $count"
}

proc report_slack {stage} {
    foreach corner {ss ff} {
        puts [format "worst %s setup %s %.1f ps, hold %s %.1f ps" $stage \
            $corner [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
    }
    report_tns -digits 1
}

# GLOBAL ROUTE
# The router stops on overflow, so detailed routing never starts on a
# congested route.
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets' reference register is picked anew on the routed wires.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_slack global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack repaired

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1

report_markers $results/route_drc.rpt

# ANTENNAS
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results/route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    puts "antenna violations after repair: [check_antennas -report_file $results/antenna.rpt]"
    report_markers $results/route_drc.rpt
}

# FILLER
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
write_db      $results/route.odb
write_def     $results/route.def
write_verilog $results/route.v

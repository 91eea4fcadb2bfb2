source [file join [file dirname [info script]] .. .. flow settings.tcl]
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
set block [ord::get_db_block]

# SUPPLIES
# No cell moved, so the fillers and taps of release 1.4 stand as they were.
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open > 0} { error "$open supply pins are on no net" }
check_placement -verbose

# RESULTS
# Extraction drops the router's patches, so the results are written first.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# REPORTS
foreach corner {ss ff} {
    puts [format "worst final setup %s %.1f ps, hold %s %.1f ps" $corner \
        [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_hold.rpt

# The new logic's worst paths, through the spare cells that the edit used.
set used {}
set handle [open $::env(INPUT_DIR)/used_spares.txt]
foreach name [split [string trim [read $handle]] \n] { lappend used $name }
close $handle
file delete -force $results/new_logic_setup.rpt $results/new_logic_hold.rpt
set new_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
foreach corner {ss ff} {
    report_checks -through $new_pins -path_delay max -corner $corner -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/new_logic_setup.rpt
    report_checks -through $new_pins -path_delay min -corner $corner -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/new_logic_hold.rpt
}
foreach corner {ss ff} {
    set setup [get_property [lindex [find_timing_paths -through $new_pins -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $new_pins -path_delay min -corner $corner] 0] slack]
    puts [format "new logic %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
report_design_area

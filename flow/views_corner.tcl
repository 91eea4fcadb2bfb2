source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_label.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
# One corner a session, or the fast view would take the slow corner's
# clock-to-output times.
set ::clock_tree_built 1
foreach lib $::env(MODEL_LIBS) { read_liberty $lib }
read_db $::env(INPUT_DIR)/final.odb
read_spef $results/mendon.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
if {$::env(VIEW_LIBERTY) ne ""} {
    write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIBERTY)]] \
        -cell_name mendon $::env(VIEW_LIBERTY)
    label_view $::env(VIEW_LIBERTY) [info script] $::env(INPUT_DIR)/final.odb
}
if {$::env(VIEW_SDC_OUT) ne ""} {
    write_sdc $::env(VIEW_SDC_OUT)
    label_view $::env(VIEW_SDC_OUT) [info script] $::env(INPUT_DIR)/final.odb
}

# Setup endpoints under a slack threshold, one line each with the start point,
# for scripts/failing_endpoints.py to sort by unit and by start pin.
# DB (a placed or routed database), SPEF (routed only), SDC_FUNC, LIB_FILES,
# THRESHOLD (ps) and TABLE (the output) come from the environment.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set parasitics extracted
} else {
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
}
set threshold $::env(THRESHOLD)

set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    incr endpoints
}
set out [open $::env(TABLE) w]
puts $out "# parasitics $parasitics, threshold $threshold ps, setup endpoints $endpoints"
set count 0
foreach path [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    puts $out [format "%s\t%s\t%.1f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    incr count
}
close $out
puts "endpoints under $threshold ps: $count of $endpoints"
report_worst_slack -max -digits 1
report_tns -digits 1

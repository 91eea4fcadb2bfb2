source [file join [file dirname [info script]] .. .. flow settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# SCRATCH DESIGN
# The scratch DEF holds every cell, the supplies, the nets to route and the
# other wires of the window as blockages. New wires stay below M6, so that
# the masks from V5 up are those of release 1.4.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT_DIR)/scratch.def
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5

# ROUTE
global_route -congestion_report_file $results/congestion.rpt -verbose
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

set markers 0
if {[file exists $results/route_drc.rpt]} {
    set handle [open $results/route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $handle
}
puts "drc markers after the eco route: $markers"
if {$markers > 0} { error "the router left $markers violations" }
write_def $results/routed.def

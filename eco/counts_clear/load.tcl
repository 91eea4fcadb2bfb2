source [file join [file dirname [info script]] .. .. flow settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# The spliced DEF becomes the routed database of release 1.5.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $results/route.def
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} { error "$antennas antenna violations" }
write_db $results/route.odb

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT_DIR)/pdn.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SCAN SWAP
source [file join [file dirname [info script]] scan_swap.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS AND SCAN
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
write_def $results/global.def

# PORT BUFFERS
# Every signal port, the scan ports included, gets a buffer of its own, so
# that no pin of the block meets a gate or register inside directly.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
# Legalizing took 5.5 ps of the first repair's slack on the first layout of
# release 1.4 (-2.2 to -7.7 ps), so the legal placement is repaired once more.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_paths.rpt
report_checks -path_delay max -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# CELL COUNTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 taps 0 macros 0 spares 0]
set areas  [dict create cells 0.0 slvt 0.0 spares 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[$master getName] eq $tap_master} { dict incr counts taps; continue }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match spare_g* [$inst getName]]} {
        dict incr counts spares
        dict set areas spares [expr {[dict get $areas spares] + $area}]
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
        dict set areas slvt [expr {[dict get $areas slvt] + $area}]
    }
}
puts [format "cells %d (%.1f um2), taps %d, macros %d" [dict get $counts cells] \
    [dict get $areas cells] [dict get $counts taps] [dict get $counts macros]]
puts [format "spare cells %d (%.1f um2)" [dict get $counts spares] [dict get $areas spares]]
puts [format "slvt share %.1f%% of cells, %.1f%% of cell area" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
    [expr {100.0 * [dict get $areas slvt] / [dict get $areas cells]}]]

# SUPPLY DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

# RESULTS
write_db      $results/place.odb
write_def     $results/place.def
write_verilog $results/place.v

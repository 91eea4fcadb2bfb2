source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DIR)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset

# M7 STRAPS
# M7 carries narrow straps under the M9 straps. A via stack from M6 straight
# to M9 would leave M7 pads as wide as M9, over the kit's M7 width limit.
set m7_offset [expr {$m9_offset + ($mesh_width - $m7_width) / 2}]
set m7_spacing [expr {$m9_spacing + $mesh_width - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m9_pitch -offset $m7_offset

# M8 AND M9 MESH
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
# The core M5 straps run on over the macros and take their M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/grid_$net.rpt
}

# RESULTS
write_db  $results/pdn.odb
write_def $results/pdn.def
write_verilog $results/pdn.v

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# VIEW
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# UNITS
# Only registers keep their unit's name in the flat netlist, so each colour
# marks where the placer put one unit's registers. MARK=spares marks the spare
# groups and the revision ID's ties instead.
if {[info exists ::env(MARK)] && $::env(MARK) eq "spares"} {
    select -type Inst -name "spare_g*" -highlight 0
    select -type Inst -name "u_control.u_revision_id*" -highlight 1
} else {
    set group 0
    foreach unit {u_beamformer u_buffer_a u_buffer_b u_interpolator u_rotator
                  u_combiner u_correlator u_estimator u_control} {
        select -type Inst -name "${unit}*" -highlight $group
        incr group
    }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width [expr {[info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 2400}] \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(PNG)
exit

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# KEEP-OUTS
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] \
        [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo_x}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
}

proc free_point {x y} {
    foreach box $::macro_boxes {
        if {[inside $box $x $y]} { return 0 }
    }
    return 1
}

# GRID
# Points on the square grid alternate in flavour like a checkerboard, and so
# do the extra points between them behind the packet pins.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set points {}
set half [expr {$spare_pitch / 2.0}]
for {set row 0} {$core_y0 + $half + $row * $spare_pitch < $core_y1} {incr row} {
    set y [expr {$core_y0 + $half + $row * $spare_pitch}]
    for {set column 0} {$core_x0 + $half / 2.0 + $column * $half < $core_x1} {incr column} {
        set x [expr {$core_x0 + $half / 2.0 + $column * $half}]
        if {$column % 2 == 1 && ![inside $spare_dense_box $x $y]} { continue }
        if {![free_point $x $y]} { continue }
        lappend points [list $x $y [expr {($row + $column / 2) % 2}]]
    }
}

# COVER
# Registers as placed globally, with the distance to their nearest point.
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set nearest {}
foreach register $registers {
    lassign $register rx ry
    set best 1e9
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $rx, [lindex $point 1] - $ry)}]
        if {$distance < $best} { set best $distance }
    }
    lappend nearest $best
}
set added 0
while 1 {
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} { set worst $distance; set worst_index $index }
        incr index
    }
    if {$worst <= $spare_cover} { break }
    lassign [lindex $registers $worst_index] px py
    set flavour 0
    set best 1e9
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $px, [lindex $point 1] - $py)}]
        if {$distance < $best} { set best $distance; set flavour [expr {1 - [lindex $point 2]}] }
    }
    lappend points [list $px $py $flavour]
    incr added
    set updated {}
    foreach register $registers distance $nearest {
        set new [expr {hypot([lindex $register 0] - $px, [lindex $register 1] - $py)}]
        lappend updated [expr {min($distance, $new)}]
    }
    set nearest $updated
}
puts "spares: [llength $points] groups, $added of them added where a register was farther than $spare_cover um"

# GROUPS
# Cells go side by side in the row nearest the point and are legalized with
# the rest. The tie drives every gate input and the flop's D. The gates and
# ties are dont_touch, the flop is not, since a dont_touch clock sink stops
# the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set site_dbu  [expr {round($site_width * $dbu)}]
set row_dbu   [expr {round($row_height * $dbu)}]
set spare_area 0.0
set group 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lassign $point px py flavour
    set vt [lindex $spare_flavours $flavour]
    set prefix [format "spare_g%03d" $group]
    set width 0
    set masters {}
    foreach {kind cell} $spare_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$vt" }
        lappend masters $kind $master
        incr width [$master getWidth]
    }
    set x [expr {round(($px * $dbu - $width / 2.0 - [$core xMin]) / $site_dbu) * $site_dbu + [$core xMin]}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {round(($py * $dbu - [$core yMin]) / $row_dbu) * $row_dbu + [$core yMin]}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_dbu))}]

    set tie_net [odb::dbNet_create $block "${prefix}_tie"]
    set counts [dict create]
    set cells {}
    foreach {kind master} $masters {
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} { continue }
            if {$kind eq "flop"} {
                if {$pin eq "CLK"} { $iterm connect $clock_net }
                if {$pin eq "D"} { $iterm connect $tie_net }
            } elseif {$kind eq "tie"} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr group
}
puts [format "spares: %d groups of %d cells, %.1f um2" $group [expr {[llength $spare_cells] / 2}] $spare_area]

# REVISION ID
# The tie pairs of the version field go side by side, each high tie next to
# its low one, at the middle of the control unit's cells.
set ties {}
set sum_x 0.0
set sum_y 0.0
set control 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $revision_pattern $name]} {
        lappend ties $inst
    } elseif {[string match u_control.* $name]} {
        set location [$inst getLocation]
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
        incr control
    }
}
if {[llength $ties] != 16} { error "revision id: [llength $ties] tie cells, not 16" }
set x [expr {round(($sum_x / $control - [$core xMin]) / $site_dbu) * $site_dbu + [$core xMin]}]
set y [expr {round(($sum_y / $control - [$core yMin]) / $row_dbu) * $row_dbu + [$core yMin]}]
set named {}
foreach inst $ties { lappend named [list [$inst getName] $inst] }
foreach entry [lsort -dictionary -index 0 $named] {
    set inst [lindex $entry 1]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
}
puts "revision id: 16 tie cells at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
global_connect

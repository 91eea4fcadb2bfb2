source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design mendon

# OUTLINE
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
if {[llength $macros] != 16} {
    error "expected 16 $macro_master instances, found [llength $macros]"
}

set master     [[lindex $macros 0] getMaster]
set macro_w    [expr {[$master getWidth] / double($dbu)}]
set macro_h    [expr {[$master getHeight] / double($dbu)}]
set cluster_w  [expr {$macro_pair_step + $macro_pair_pitch + $macro_w}]
set column_x   [list 0 $macro_pair_pitch $macro_pair_step [expr {$macro_pair_step + $macro_pair_pitch}]]

# Both clusters sit against the north edge. Beam A is flush with the west
# edge and beam B as close to the east edge as the macro grid allows.
set top_y    [expr {floor(($core_y1 - $macro_h) / $macro_grid_y) * $macro_grid_y}]
set bottom_y [expr {$top_y - $macro_row_pitch}]
set origin_x(a) [expr {ceil($core_x0 / $macro_grid_x - 1e-6) * $macro_grid_x}]
set origin_x(b) [expr {floor(($core_x1 - $cluster_w) / $macro_grid_x + 1e-6) * $macro_grid_x}]

# Banks 0-3 form the south row and 4-7 the north row, west to east, so each
# pin channel serves two neighbouring banks on each row.
foreach inst $macros {
    set name [$inst getName]
    if {![regexp -nocase {buffer_?([ab])} $name -> beam]} {
        error "macro $name belongs to neither buffer"
    }
    set beam [string tolower $beam]
    if {![regexp -nocase {bank[^0-9]*([0-9]+)} $name -> bank]} {
        error "macro $name carries no bank index"
    }
    if {[info exists seen($beam,$bank)]} { error "bank $beam $bank appears twice" }
    set seen($beam,$bank) $name

    set column [expr {$bank % 4}]
    set x [expr {$origin_x($beam) + [lindex $column_x $column]}]
    set y [expr {$bank < 4 ? $bottom_y : $top_y}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "macro %-48s %s bank %d at %8.3f %8.3f %s" $name $beam $bank $x $y $orient]
}

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows in the pin channels are shorter than the tap step, and the tap
# insertion can leave their far end without a tap. Every short row gets a
# tap at both ends.
set tap    [[ord::get_db] findMaster $tap_master]
set tap_w  [$tap getWidth]
set added  0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} { continue }
    set box [$inst getBBox]
    dict lappend taps_by_row "[$box yMin]" [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= 2 * $tap_distance * $dbu} { continue }
    set spans [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
    foreach end [list [$box xMin] [expr {[$box xMax] - $tap_w}]] {
        set covered 0
        foreach span $spans {
            if {[lindex $span 0] < $end + $tap_w && [lindex $span 1] > $end} { set covered 1 }
        }
        if {$covered} { continue }
        set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $end [$box yMin]
        $inst setPlacementStatus LOCKED
        dict lappend taps_by_row [$box yMin] [list $end [expr {$end + $tap_w}]]
    }
}
puts "channel taps added: $added"

# PINS
set south {}
set west  {}
set order [open [file join [file dirname [info script]] pin_order.txt]]
while {[gets $order line] >= 0} {
    if {[llength $line] != 2} { continue }
    lappend [lindex $line 0] [lindex $line 1]
}
close $order

# The clock pin goes to the middle of the south edge, with the pins before
# and after it in the list spread west and east at one pitch.
set m5_track 0.048
set m4_track 0.048
set clock_index [lsearch -exact $south clk]
set reach [expr {$die_width / 2 - $pin_corner_keep}]
set steps [expr {max($clock_index, [llength $south] - 1 - $clock_index)}]
set south_pitch [expr {floor($reach / $steps / $m5_track) * $m5_track}]
set middle_x [expr {round(($die_width / 2 - 0.012) / $m5_track) * $m5_track + 0.012}]
set index 0
foreach pin $south {
    set x [expr {$middle_x + ($index - $clock_index) * $south_pitch}]
    place_pin -pin_name $pin -layer $pin_layer_south \
        -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
    incr index
}
set index 0
foreach pin $west {
    set y [expr {round(($core_margin + $pin_corner_keep + $index * $west_pin_pitch - 0.012) / $m4_track) * $m4_track + 0.012}]
    place_pin -pin_name $pin -layer $pin_layer_west \
        -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
    incr index
}
puts [format "south pin pitch %.3f um, clk at x %.3f um" $south_pitch $middle_x]

# REPORT
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set area [expr {[$m getWidth] * double([$m getHeight]) / $dbu / $dbu}]
    if {[$m isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {$core_width * $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, die_area_um2 %.1f" \
    $die_width $die_height $core_width $core_height [expr {$die_width * $die_height}]]
puts [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# RESULTS
write_db  $results/floorplan.odb
write_def $results/floorplan.def
write_verilog $results/floorplan.v

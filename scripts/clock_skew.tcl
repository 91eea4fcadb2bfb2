source [file join [file dirname [info script]] .. flow settings.tcl]
set skew_limit   $::env(SKEW_LIMIT)
set spread_limit $::env(PORT_SPREAD_LIMIT)

# DESIGN
# Timing as in sign-off's func mode: scan_en held low, tree built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
define_corners ss ff
foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
read_db $::env(DB)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(PARASITICS) eq "extracted"} {
    set spef [file rootname $::env(REPORT)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}

# Rising-edge arrival of the clock at a pin, midway between early and late.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $corner:\n$text"
    }
    expr {($early + $late) / 2.0}
}

# SINKS
# Every register and macro clock pin. Clock gates are part of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match $clock_gate_cells $cell]} { continue }
    lappend sinks $pin
}
set block [ord::get_db_block]
set macro_sinks 0
set spare_sinks {}
foreach pin $sinks {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} { incr macro_sinks }
    if {[string match spare_g*_flop_* $name]} { lappend spare_sinks [get_full_name $pin] }
}

# PORT REGISTERS
# Registers that take a functional input port or drive an output port. Scan
# inputs are held off in func mode, but the last flop of each chain drives a
# scan output and counts.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} { lappend inputs $port }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} { continue }
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} { continue }
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
set port_cells [lsort -unique $port_cells]

# ARRIVALS
set report [open $::env(REPORT) w]
set failed 0
foreach corner {ss ff} {
    set low ""
    set high ""
    set sum 0.0
    foreach pin $sinks {
        set time [clock_arrival $pin $corner]
        set arrival($corner,[get_full_name $pin]) $time
        set sum [expr {$sum + $time}]
        if {$low eq "" || $time < $low} { set low $time; set first [get_full_name $pin] }
        if {$high eq "" || $time > $high} { set high $time; set last [get_full_name $pin] }
    }
    set mean [expr {$sum / [llength $sinks]}]
    set skew [expr {$high - $low}]

    set spread 0.0
    set port_sinks 0
    foreach {key time} [array get arrival $corner,*] {
        set name [string range $key [string length $corner,] end]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[lsearch -exact -sorted $port_cells $cell] < 0} { continue }
        incr port_sinks
        set off [expr {abs($time - $mean)}]
        if {$off > $spread} { set spread $off; set farthest $name }
    }

    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts $report [format "skew %s %s %.1f ps over %d sinks (%d macros), limit %s ps, earliest %.1f at %s, latest %.1f at %s" \
        $corner $verdict $skew [llength $sinks] $macro_sinks $skew_limit $low $first $high $last]
    puts $report [format "clock %s insertion mean %.1f ps, range %.1f to %.1f ps" $corner $mean $low $high]
    if {[llength $spare_sinks] > 0} {
        set times {}
        foreach name $spare_sinks { lappend times $arrival($corner,$name) }
        puts $report [format "spares %s %d spare flops among the sinks, arrival %.1f to %.1f ps" $corner \
            [llength $spare_sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts $report [format "ports %s %s %.1f ps from the mean over %d port registers, limit %s ps, at %s" \
        $corner $verdict $spread $port_sinks $spread_limit $farthest]
}
close $report
if {$failed} { exit 1 }

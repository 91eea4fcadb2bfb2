# POWER OF A NETLIST ON THE WORKLOAD
# Reads the netlist with the slow corner's libraries and the activity of the
# workload run, and writes each instance's power. No wires are known before
# the layout, so switching power counts pin loads alone.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design mendon
read_sdc $::env(SDC_FUNC)

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_power -digits 3

set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unset 0
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
}
close $table

# Every pin of a cell must carry the workload's activity, none a default.
array set origin {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_nets -quiet -of_objects $pin] eq ""} { continue }
        set kind [lindex [get_property $pin activity] 2]
        if {![info exists origin($kind)]} { set origin($kind) 0 }
        incr origin($kind)
    }
}
foreach kind [lsort [array names origin]] { puts "pins with activity from $kind $origin($kind)" }

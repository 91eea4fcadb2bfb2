# The worst setup and hold path from each packet, reset and enable input, and
# to each packet and sample output, of a routed database with its SPEF, at
# one corner. DB, SPEF, SDC_FUNC, CORNER_LIBS and REPORT come from the
# environment. The ports' budgets count from the mean clock arrival, so the
# SDC is read after the parasitics, as in the flow. Given sign-off's
# database, parasitics and written SDC, it times the ports as sign-off does.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
# Sign-off's written SDC is in ns and fF (SDC_UNITS=ns), the project's in ps.
if {[info exists ::env(SDC_UNITS)] && $::env(SDC_UNITS) eq "ns"} {
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(SDC_FUNC)
    set_cmd_units -time ps -capacitance fF
} else {
    read_sdc $::env(SDC_FUNC)
}
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
puts $out [format "%-16s %-5s %9s %9s  %s" port side "setup ps" "hold ps" "worst setup path end"]
proc worst {direction port delay} {
    set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return [list "" ""] }
    set path [lindex $paths 0]
    set other [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    return [list [get_property $path slack] [get_full_name $other]]
}
set missing 0
foreach {side names} {
    in  {rst_n sample_en pkt_in_valid pkt_in_last pkt_in_data* pkt_out_ready}
    out {pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data* out_valid {out_i* out_q*}}
} {
    foreach group $names {
        set ports [get_ports $group]
        set direction [expr {$side eq "in" ? "-from" : "-to"}]
        lassign [worst $direction $ports max] setup other
        lassign [worst $direction $ports min] hold -
        if {$setup eq "" || $hold eq ""} { incr missing; continue }
        puts $out [format "%-16s %-5s %9.1f %9.1f  %s" [join $group ,] $side $setup $hold $other]
    }
}
close $out
if {$missing} { puts "port groups without a timed path: $missing"; exit 1 }

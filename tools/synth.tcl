foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} { set option($key) $value }
}
set out $option(out)
set_thread_count $option(threads)

# LIBRARIES
set libraries $option(libs)
foreach vt $option(vt) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}[glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $libraries/fakeram_256x64.lib

# CELL CHOICE
# Plain flops are swapped for SDFH scan flops after the floorplan. SDFH has only
# QN, so flops that drive Q or have no scan twin are barred to keep the polarity.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*}

# REGISTERS
set_register_policy keep
set_keep_registers
# Under the keep policy a large case table (the rotator's sine) is built as a
# priority chain that misses the clock by some 2.7 ns. Chains are rebuilt as trees.
set_design_rules -same_polarity -rebuild chains

# DESIGN
set parameters {}
if {$option(lags) ne ""} { lappend parameters -parameter LAGS=$option(lags) }
read_rtl -top mendon {*}$parameters {*}$option(rtl)
if {[llength $option(units)]} {
    set_keep_hierarchy -in_place {*}$option(units)
}
link_design

# The clock gates are wrappers of the kit's ICG and must reach layout as placed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# Once the tree is built, port budgets count from the mean clock arrival at the
# registers. A zero latency keeps the estimated tree depth off the port paths.
set_clock_latency 0 [get_clocks clk]

# SYNTHESIS
set build_options [list -effort $option(effort)]
foreach key {goal tries seed} {
    if {[info exists option($key)] && $option($key) ne ""} { lappend build_options -$key $option($key) }
}
synthesize {*}$build_options

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -path_count 10 -group_path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt

# THRESHOLD SHARES
array set flavour {R 0 L 0 SL 0}
set usage [open $out/cells_flat.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} { incr flavour($vt) $count }
}
close $usage
set standard [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
set shares [open $out/vt.txt w]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $shares [format "%-5s %6d %5.1f%%" $name $flavour($vt) [expr {100.0 * $flavour($vt) / $standard}]]
}
close $shares

# NETLIST
write_netlist -flat -paths $out/mendon.v

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
define_corners ss ff
foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
read_db $::env(INPUT_DIR)/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers.
# The tree is routed on M4 to M7, so it is estimated on M5.
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# Each macro hangs on its own gate below its beam's gate, and the builder
# balances the branches behind gates against the rest of the tree. Without a
# skew bound it would trade skew for setup slack.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -apply_ndr none

# CLOCK RULE
# Every net of the tree above the leaves takes the wide rule. The leaves reach
# pins on M1 and keep the default rule.
create_ndr -name clock_rule -width $clock_ndr_width -spacing $clock_ndr_spacing
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set leaf 1; break }
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set leaf 1; break }
    }
    if {$leaf} { continue }
    assign_ndr -ndr clock_rule -net [$net getName]
    incr ruled
}
puts "clock rule on $ruled nets"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers. The
# SDC picks the register nearest that mean when it is read, so it is read
# once the wires are estimated: read before, its pick lay 15 ps off sign-off's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# SCAN ORDER
# The chains are stitched again so that neighbours share a tree leaf where
# they can, and a clock gate where they cannot.
source [file join [file dirname [info script]] scan_order.tcl]
set block [ord::get_db_block]
stitch_scan $block $scan_chains $scan_strip $scan_gate_penalty $scan_leaf_penalty
estimate_parasitics -placement

# SCAN ENABLE ROOT
# The enable leaves its port at the mean clock arrival, so late leaves miss
# hold at the fast corner. Delay cells after the port buffer serve every
# leaf at once, where repair would buffer each late leaf on its own.
set root_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root_net [[[$iterm getInst] findITerm Y] getNet] }
}
if {$root_net eq ""} { error "scan_en has no port buffer" }
proc enable_hold {root_net} {
    set paths [find_timing_paths -path_delay min -corner ff -through [get_nets [$root_net getName]] \
        -group_path_count 1]
    if {[llength $paths] == 0} { error "no hold path through [$root_net getName]" }
    return [get_property [lindex $paths 0] slack]
}
set delay_master [[ord::get_db] findMaster $scan_enable_delay]
set location [[net_driver $root_net] getLocation]
set added 0
puts [format "scan enable hold at ff %.1f ps" [enable_hold $root_net]]
while {[enable_hold $root_net] < $hold_margin && $added < $scan_enable_cells} {
    set cell [odb::dbInst_create $block $delay_master "scan_enable_delay_$added"]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block "scan_enable_delayed_$added"]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$cell findITerm A] connect $root_net
    [$cell findITerm Y] connect $output
    global_connect
    estimate_parasitics -placement
    incr added
    puts [format "scan enable hold at ff %.1f ps after %d delay cells" [enable_hold $root_net] $added]
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/worst_hold.rpt
foreach corner {ss ff} {
    puts [format "worst setup %s %.1f ps, hold %s %.1f ps" $corner \
        [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area

# RESULTS
write_db      $results/cts.odb
write_def     $results/cts.def
write_verilog $results/cts.v

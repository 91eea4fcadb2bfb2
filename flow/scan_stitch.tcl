source [file join [file dirname [info script]] scan_order.tcl]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [port_net $block scan_en]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
    }
}

# CHAINS
# Before the tree each gate's flops share one clock net, so they are ordered
# by gate alone here and by tree leaf after the tree.
stitch_scan $block $scan_chains $scan_strip $scan_gate_penalty $scan_leaf_penalty

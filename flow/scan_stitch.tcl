set block [ord::get_db_block]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Removes a net that drives nothing any more, with the cells that only fed it.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    odb::dbNet_destroy $net
    foreach inst [lsort -unique $drivers] {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
            if {[$iterm isOutputSignal]} { set used 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$used} { continue }
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] { remove_dead_net $input }
    }
}

# SCAN CELLS
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    set location [$inst getLocation]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan cells" }

# SCAN ENABLE
set scan_enable [port_net $block scan_en]
foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $scan_enable
}

# CHAINS
# The die is cut into bands of equal flip-flop count, south to north. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so it starts and ends near its ports on the west edge.
set flops [lsort -real -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -real -decreasing -index 1 [lrange $band $half end]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    set index 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            $output connect $previous
        }
        incr index
    }

    # The scan output port is tied low in the RTL. Move the port to the last
    # QN and drop the tie and its buffers once they drive nothing.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old
    }
    $bterm connect $previous
    lappend lengths [llength $order]
}
puts "scan stitch: $total cells in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

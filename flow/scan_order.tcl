# Procedures shared by the stitch after global placement and the reorder after
# the clock tree. A flop is {inst x y gate leaf}, with x and y in um.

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
# Registers and dont_touch cells always stay.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    odb::dbNet_destroy $net
    foreach inst [lsort -unique $drivers] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} { continue }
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

# The cell that drives a net, or "" for a port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock gate above a clock net, found through the tree's buffers and
# inverters; "root" for the free-running clock.
proc clock_gate_of {net} {
    global gate_of_net
    set name [$net getName]
    if {[info exists gate_of_net($name)]} { return $gate_of_net($name) }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set gate root
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
    } else {
        set gate ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set gate [clock_gate_of [$iterm getNet]]
                break
            }
        }
        if {$gate eq ""} { error "clock net $name has a driver without input" }
    }
    set gate_of_net($name) $gate
    return $gate
}

proc scan_flops {block} {
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} { error "[$inst getName] has no clock" }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_gate_of $clock] [$clock getName]]
    }
    return $flops
}

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Nearest neighbour first from the point at, which is updated to the last flop.
proc nearest_path {flops at_name} {
    upvar $at_name at
    set path {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance 1e12
        set index 0
        lassign $at - x y
        foreach flop $flops {
            set d [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$d < $best_distance} { set best_distance $d; set best $index }
            incr index
        }
        set at [lindex $flops $best]
        lappend path $at
        set flops [lreplace $flops $best $best]
    }
    return $path
}

# One path through every functional flop: the gates in strips from south to
# north, east and west by turns, by the centroid of their flops; the leaves of
# a gate and the flops of a leaf nearest first.
proc scan_path {flops strip} {
    set groups [dict create]
    foreach flop $flops { dict lappend groups [lindex $flop 3] $flop }
    set gates {}
    dict for {gate members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set band [expr {int($sum_y / [llength $members] / $strip)}]
        lappend gates [list $gate $band [expr {$band % 2 ? -$x : $x}]]
    }
    set gates [lsort -real -index 2 $gates]
    set gates [lsort -integer -index 1 $gates]

    set path {}
    set at [list "" 0.0 0.0]
    foreach entry $gates {
        set leaves [dict create]
        foreach flop [dict get $groups [lindex $entry 0]] { dict lappend leaves [lindex $flop 4] $flop }
        while {[dict size $leaves] > 0} {
            set best ""
            set best_distance 1e12
            dict for {leaf members} $leaves {
                foreach flop $members {
                    set d [distance $at $flop]
                    if {$d < $best_distance} { set best_distance $d; set best $leaf }
                }
            }
            lappend path {*}[nearest_path [dict get $leaves $best] at]
            dict unset leaves $best
        }
    }
    return $path
}

proc link_cost {a b gate_penalty leaf_penalty} {
    set cost [distance $a $b]
    if {[lindex $a 3] ne [lindex $b 3]} {
        return [expr {$cost + $gate_penalty}]
    }
    if {[lindex $a 4] ne [lindex $b 4]} {
        return [expr {$cost + $leaf_penalty}]
    }
    return $cost
}

# Puts each spare flop of a chain between the two neighbours where it adds
# the least wire, links across gates or leaves counted as wire by the
# penalties.
proc insert_spares {path spares gate_penalty leaf_penalty} {
    foreach spare $spares {
        set best 0
        set best_cost 1e12
        for {set index 1} {$index < [llength $path]} {incr index} {
            set before [lindex $path [expr {$index - 1}]]
            set after [lindex $path $index]
            set cost [expr {[link_cost $before $spare $gate_penalty $leaf_penalty] \
                + [link_cost $spare $after $gate_penalty $leaf_penalty] \
                - [link_cost $before $after $gate_penalty $leaf_penalty]}]
            if {$cost < $best_cost} { set best_cost $cost; set best $index }
        }
        set path [linsert $path $best $spare]
    }
    return $path
}

# Cuts the path into pieces of the given lengths.
proc cut_path {path lengths} {
    set pieces {}
    set first 0
    foreach length $lengths {
        lappend pieces [lrange $path $first [expr {$first + $length - 1}]]
        incr first $length
    }
    return $pieces
}

# Gives each spare flop to a chain, nearest first, with at most capacity
# spares a chain. Returns the spares of each chain.
proc assign_spares {pieces spares capacity} {
    set pairs {}
    set index 0
    foreach spare $spares {
        lassign $spare - x y
        set chain 0
        foreach piece $pieces {
            set nearest 1e12
            foreach flop $piece {
                set d [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$d < $nearest} { set nearest $d }
            }
            lappend pairs [list $nearest $index $chain]
            incr chain
        }
        incr index
    }
    set taken {}
    set given [lrepeat [llength $pieces] {}]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair - index chain
        if {[dict exists $taken $index] || [llength [lindex $given $chain]] >= $capacity} { continue }
        dict set taken $index 1
        lset given $chain [concat [lindex $given $chain] [list [lindex $spares $index]]]
    }
    return $given
}

# Connects each chain from its scan_in port to its scan_out port. The scan
# input's net is the port's own or, once the ports are buffered, the buffer's
# output; the scan output's driver is moved to the chain's last QN.
proc connect_chains {block pieces} {
    set old_nets {}
    foreach flop [concat {*}$pieces] {
        set si [[lindex $flop 0] findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [[$si getNet] getName]
            $si disconnect
        }
    }
    set chain 0
    foreach piece $pieces {
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach iterm [$previous getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set previous [[$inst findITerm Y] getNet]
                break
            }
        }
        set index 0
        foreach flop $piece {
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

        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        set driver [expr {$old eq "NULL" ? "" : [net_driver $old]}]
        if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            lappend old_nets [[$input getNet] getName]
            $input disconnect
            $input connect $previous
        } else {
            if {$old ne "NULL"} {
                $bterm disconnect
                lappend old_nets [$old getName]
            }
            $bterm connect $previous
        }
        incr chain
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { remove_dead_net $net }
    }
}

# Links by kind, for the stage's log.
proc link_kinds {pieces} {
    set kinds [dict create "same leaf" 0 "same gate" 0 "across gates" 0]
    foreach piece $pieces {
        foreach a [lrange $piece 0 end-1] b [lrange $piece 1 end] {
            if {[lindex $a 3] ne [lindex $b 3]} {
                dict incr kinds "across gates"
            } elseif {[lindex $a 4] ne [lindex $b 4]} {
                dict incr kinds "same gate"
            } else {
                dict incr kinds "same leaf"
            }
        }
    }
    return $kinds
}

# The functional path is cut so that every chain, spares included, has the
# same length to within one flop. The spares go to chains nearest first, and
# the cut is made again once the count of each chain is known.
proc stitch_scan {block chains strip gate_penalty leaf_penalty} {
    global gate_of_net
    array unset gate_of_net
    set flops {}
    set spares {}
    foreach flop [scan_flops $block] {
        if {[string match spare_g*_flop_* [[lindex $flop 0] getName]]} {
            lappend spares $flop
        } else {
            lappend flops $flop
        }
    }
    if {[llength $flops] < $chains} { error "only [llength $flops] scan cells" }
    set path [scan_path $flops $strip]

    set total [expr {[llength $flops] + [llength $spares]}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    }
    set capacity [expr {([llength $spares] + $chains - 1) / $chains}]
    set counts [lrepeat $chains [expr {[llength $spares] / $chains}]]
    for {set round 0} {$round < 2} {incr round} {
        set functional {}
        foreach length $lengths count $counts { lappend functional [expr {$length - $count}] }
        set pieces [cut_path $path $functional]
        set given [assign_spares $pieces $spares $capacity]
        set counts {}
        foreach chain_spares $given { lappend counts [llength $chain_spares] }
    }
    set functional {}
    foreach length $lengths count $counts { lappend functional [expr {$length - $count}] }
    set chained {}
    foreach piece [cut_path $path $functional] chain_spares $given {
        lappend chained [insert_spares $piece $chain_spares $gate_penalty $leaf_penalty]
    }
    connect_chains $block $chained

    set sizes {}
    foreach piece $chained { lappend sizes [llength $piece] }
    puts "scan: $total cells, [llength $spares] of them spare, in $chains chains of\
          [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes], with\
          [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] spares each"
    dict for {kind count} [link_kinds $chained] { puts "scan links $kind: $count" }
}

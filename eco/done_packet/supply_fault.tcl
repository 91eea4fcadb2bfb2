# Fault test of the final step's supply check: on a copy of the ECO's final
# database in memory, two fillers lose their supply pins while the supply
# nets are dont_touch (the state that left 150,306 pins open in the first
# whole sign-off of release 1.1), global_connect runs, and the check that
# final.tcl makes must count them and stop.
source [file join [file dirname [info script]] common.tcl]
read_libraries ss
read_db $::env(INPUT_DIR)/final.odb
set block [ord::get_db_block]

set before [open_supplies $block]
if {$before != 0} { error "the final database already has $before open supply pins" }

set broken 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![string match ECO_FILLER_* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm disconnect
            incr broken
        }
    }
    if {$broken >= 4} { break }
}
if {$broken == 0} { error "no filler found to break" }
foreach net {VDD VSS} { set_dont_touch [get_nets $net] }
global_connect

set open [open_supplies $block]
puts "eco supply fault: $broken supply pins of fillers disconnected, $open found open"
if {$open != $broken} { error "the supply check found $open of $broken open pins" }
if {[catch {
    if {$open > 0} { error "$open supply pins are on no net" }
} message]} {
    puts "eco supply fault: check stopped as it should: $message"
} else {
    error "the supply check passed a database with open supply pins"
}

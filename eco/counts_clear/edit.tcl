source [file join [file dirname [info script]] .. .. flow settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(BASE_DB)
set block [ord::get_db_block]

proc write_lines {path lines} {
    set handle [open $path w]
    foreach line $lines { puts $handle $line }
    close $handle
}

# EDITS
# Each line of the edit list moves one pin to a net, by name.
set changed [dict create]
set created 0
set used [dict create]
set handle [open $::env(EDITS)]
set edits 0
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} { continue }
    if {[llength $line] != 3} { error "cannot read edit line: $line" }
    lassign $line inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    # Spare gates and ties are dont_touch, which bars any connection. A used
    # spare gate stays free, a tie gets its mark back.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    dict set changed $net_name $net
    if {[string match spare_* $inst_name]} {
        dict set used $inst_name [[$inst getMaster] getName]
    } else {
        $inst setDoNotTouch $held
    }
    incr edits
}
close $handle
puts "eco edits $edits, nets created $created, nets changed [dict size $changed], spare cells used [dict size $used]"
write_lines $results/changed_nets.txt [lsort [dict keys $changed]]
write_lines $results/used_spares.txt [lsort [dict keys $used]]

# A spare tie that lost every load keeps its cell and net.
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { error "net $name has $drivers drivers after the edit" }
}

# The edited database keeps every wire of 1.4. The DEF goes to the router's
# own session, which routes the new connections beside those wires.
write_db $results/edited.odb
write_def $results/edited.def

set block [ord::get_db_block]
set db    [ord::get_db]
set swapped 0
set kept [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_pattern [$master getName] -> drive vt]} {
        if {[$master isSequential]} { dict incr kept [$master getName] }
        continue
    }
    set scan_master [$db findMaster [format $scan_target $drive $vt]]
    if {$scan_master eq "NULL"} { error "no scan twin for [$master getName]" }

    set name [$inst getName]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
global_connect

puts "scan swap: $swapped flip-flops replaced"
dict for {name count} $kept { puts "scan swap: $count $name left as they are" }

source [file join [file dirname [info script]] common.tcl]
source $::env(PATCH_TCL)

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# patch cells and nets
set created {}
set changed {}
foreach cell $patch_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
    foreach {pin net_name} $connections {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
        dict set changed $net_name $net
    }
}

# the patch drives the first-shift input of the select
lassign $patch_takeover takeover_cell takeover_pin old_net new_net
set iterm [[$block findInst $takeover_cell] findITerm $takeover_pin]
if {[[$iterm getNet] getName] ne $old_net} {
    error "eco: $takeover_cell/$takeover_pin is not on $old_net"
}
$iterm disconnect
$iterm connect [find_net $new_net]
dict set changed $old_net [find_net $old_net]
puts "eco: [llength $created] cells added, [dict size $changed] nets with changed pins"

# starting places
# each new cell starts at the mean of the cells that drive its inputs and of those that its output drives,
# taken again as its new neighbours get places; the other loads of a driver would only pull it away
set placed {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $created {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
                if {[lsearch -exact $created $owner] >= 0 && ![dict exists $placed [$owner getName]]} continue
                lassign [$owner getLocation] ox oy
                set x [expr {$x + $ox}]
                set y [expr {$y + $oy}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $created]} {
    error "eco: [expr {[llength $created] - [dict size $placed]}] patch cells have no placed neighbour"
}

# legalization with every other cell locked
remove_fillers
set created_names [lmap inst $created {$inst getName}]
foreach inst [$block getInsts] {
    if {[lsearch -exact $created_names [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# wires of the nets whose pins changed
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# cells that differ from the routed layout
set moved 0
set refilled 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
        if {[lsearch -exact $filler_cells $master] >= 0} {
            incr refilled
            continue
        }
        incr moved
        puts "eco: moved $name"
    }
}
set report [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $report $name
}
close $report
set report [open $::env(ECO_WORK)/cells.rpt w]
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $report "removed $name [lindex [dict get $before $name] 0]"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
}
close $report
puts "eco: $moved start cells moved, $refilled fill cells changed, $removed cells removed"
if {$moved} {
    error "eco: start cells moved in legalization"
}

write_db $::env(ECO_WORK)/placed.odb
write_def $::env(ECO_WORK)/placed.def

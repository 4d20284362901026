source [file join [file dirname [info script]] common.tcl]
source $::env(PATCH_TCL)

# a used spare flop joins a scan-enable net of scan_en with at most this many others
set eco_enable_sinks 2

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# net names come from the netlist, where a bracket of a flat name is plain
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set changed [dict create]
proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# target pins move to the patch outputs
# a target can name several pins of one cell, which take the same patch output
foreach target $eco_targets {
    lassign $target cell pins net_name
    set net [new_net $net_name]
    foreach pin [split $pins ,] {
        set iterm [[find_inst $cell] findITerm $pin]
        mark [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    mark $net
}

# spares take the patch cells
# a used spare leaves its tie nets, and keeps dont_touch once rewired
set used_flops {}
set used {}
foreach cell $eco_cells {
    lassign $cell spare_name patch_name connections
    set spare [find_inst $spare_name]
    if {![string match spare_* $spare_name] || [lsearch -exact $used $spare_name] >= 0} {
        error "eco: $spare_name is not a free spare"
    }
    lappend used $spare_name
    $spare setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $spare_name has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            mark $old
            $iterm disconnect
        }
        if {$net_name eq "@clock"} {
            lappend used_flops $spare
            continue
        }
        set net [expr {[string match eco_* $net_name] ? [new_net $net_name] : [find_net $net_name]}]
        $iterm connect $net
        mark $net
    }
}
puts "eco: [llength $used] spares used, [llength $used_flops] of them flops"

# clock leaves
# a used flop is clocked from the nearest leaf net of clk that no clock gate drives, two added flops a leaf
# at most, so that it sees every edge and the leaf's arrival moves little
proc ungated_clk {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || ![ungated_clk $net]} continue
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        incr xs $x
        incr ys $y
        incr count
    }
    lappend leaves [list $net [expr {$xs / $count}] [expr {$ys / $count}]]
}
puts "eco: [llength $leaves] ungated leaf nets of clk"

set added [dict create]
set report [open $::env(ECO_WORK)/clock_leaves.rpt w]
foreach flop $used_flops {
    lassign [centre $flop] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net lx ly
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::eco_leaf_sinks} continue
        set distance [expr {hypot($lx - $x, $ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of clk left for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    dict incr added [$best getName]
    mark $best
    puts $report "[$flop getName]\t[$best getName]\t[format %.1f [expr {$best_distance / $dbu}]]"
}
close $report

# scan enable
# a used flop takes the scan-enable net of the base scan flop nearest it, a few added flops a net at most, and
# only a net that reaches scan_en through buffers and an even number of inverters, so that no one net
# carries them all across the die
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port && !$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set enable_sinks [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    dict lappend enable_sinks [$net getName] [centre $inst]
}
set enables {}
dict for {name points} $enable_sinks {
    set net [$block findNet $name]
    if {[from_port $net scan_en]} {
        lappend enables [list $net $points]
    }
}
if {[llength $used_flops] && ![llength $enables]} {
    error "eco: no scan-enable net of scan_en"
}
puts "eco: [llength $enables] scan-enable nets of scan_en"

set enable_added [dict create]
set enable_of [dict create]
foreach flop $used_flops {
    lassign [centre $flop] x y
    set best ""
    set best_distance inf
    foreach entry $enables {
        lassign $entry net points
        if {[dict exists $enable_added [$net getName]] && [dict get $enable_added [$net getName]] >= $::eco_enable_sinks} continue
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no scan-enable net left for [$flop getName]"
    }
    dict incr enable_added [$best getName]
    dict set enable_of [$flop getName] $best
}

# scan chains
# each used flop joins the clk chain at the link whose first flop lies nearest it, between two clk flops of
# one chain; flops that pick the same link follow one another, nearest first
set chains [read_list $::env(CHAINS_IN)]
set header [lindex $chains 0]
set rows [lrange $chains 1 end]
set links {}
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [split [lindex $rows $index] "\t"] chain clock position name
    lassign [split [lindex $rows [expr {$index + 1}]] "\t"] next_chain next_clock
    if {$clock ne "clk" || $next_clock ne "clk" || $next_chain ne $chain} continue
    lappend links [list $index {*}[centre [find_inst $name]]]
}
if {[llength $used_flops] && ![llength $links]} {
    error "eco: no clk chain link for the used flops"
}

set joins [dict create]
foreach flop $used_flops {
    lassign [centre $flop] x y
    set best -1
    set best_distance inf
    foreach link $links {
        lassign $link index lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    dict lappend joins $best $flop
}

set inserted [dict create]
set stitched 0
foreach index [lsort -integer [dict keys $joins]] {
    lassign [split [lindex $rows $index] "\t"] chain clock position first_name
    lassign [split [lindex $rows [expr {$index + 1}]] "\t"] - - - next_name
    set first [find_inst $first_name]
    set next [find_inst $next_name]
    set link [[$next findITerm SI] getNet]
    mark $link

    # nearest neighbour order from the link's first flop
    set order {}
    set remaining [dict get $joins $index]
    lassign [centre $first] x y
    while {[llength $remaining]} {
        set nearest ""
        set nearest_distance inf
        foreach flop $remaining {
            lassign [centre $flop] fx fy
            set distance [expr {hypot($fx - $x, $fy - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        lappend order $nearest
        set remaining [lsearch -all -inline -not -exact $remaining $nearest]
        lassign [centre $nearest] x y
    }

    set previous_net $link
    foreach flop $order {
        foreach pin {SI SE} {
            set iterm [$flop findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
                mark [$iterm getNet]
                $iterm disconnect
            }
        }
        $flop setDoNotTouch 0
        [$flop findITerm SI] connect $previous_net
        set enable [dict get $enable_of [$flop getName]]
        [$flop findITerm SE] connect $enable
        mark $enable
        set previous_net [[$flop findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net eco_scan_[$flop getName]]
            [$flop findITerm QN] connect $previous_net
        }
        mark $previous_net
        dict lappend inserted $index [$flop getName]
        incr stitched
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $previous_net
}
puts "eco: $stitched flops stitched into [dict size $inserted] links of the clk chains"

# the chain list with the stitched flops
set file [open $::env(CHAINS_OUT) w]
puts $file $header
set shift 0
set current_chain ""
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [split [lindex $rows $index] "\t"] chain clock position name
    if {$chain ne $current_chain} {
        set shift 0
    }
    puts $file [join [list $chain $clock [expr {$position + $shift}] $name] "\t"]
    set current_chain $chain
    if {[dict exists $inserted $index]} {
        foreach flop [dict get $inserted $index] {
            incr shift
            puts $file [join [list $chain $clock [expr {$position + $shift}] $flop] "\t"]
        }
    }
}
close $file

# used spares stay dont_touch, and so do the tie nets that still hold spares
foreach name $used {
    [find_inst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_c*_lo [$net getName]] || [string match spare_c*_hi [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# wires of the changed nets
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# no cell may differ from the routed layout
set differ 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr differ
        puts "eco: $name added"
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
        incr differ
        puts "eco: $name moved or resized"
    }
}
if {$differ || [dict size $before] != [llength [$block getInsts]]} {
    error "eco: $differ cells differ from the routed layout"
}

set file [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
puts "eco: [dict size $changed] nets changed"

write_db $::env(ECO_WORK)/placed.odb
write_def $::env(ECO_WORK)/placed.def

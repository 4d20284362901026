set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    global clock_port_of
    set key [$net getName]
    if {[info exists clock_port_of($key)]} {
        return $clock_port_of($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set port [clock_port [$input getNet]]
        }
    }
    set clock_port_of($key) $port
    return $port
}

# count-balanced slices of a list of units {x y flops}
proc slices {units count} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set result {}
    set slice {}
    set taken 0
    set done 0
    foreach unit $units {
        set target [expr {round(double($total - $done) / ($count - [llength $result]))}]
        if {$taken >= $target && [llength $result] < $count - 1} {
            lappend result $slice
            incr done $taken
            set slice {}
            set taken 0
        }
        lappend slice $unit
        incr taken [llength [lindex $unit 2]]
    }
    lappend result $slice
    return $result
}

# serpentine through a strip of units: an even number of columns, up and down in turn, so that the chain
# starts and ends on the same side as its ports
proc serpentine {units lane_width} {
    set units [lsort -real -index 0 $units]
    set width [expr {[lindex $units end 0] - [lindex $units 0 0]}]
    set columns [expr {2 * max(1, round($width / (2 * $lane_width)))}]
    set columns [expr {min($columns, 2 * max(1, [llength $units] / 2))}]
    set order {}
    set upward 1
    foreach column [slices $units $columns] {
        set column [lsort -real -index 1 -[expr {$upward ? "increasing" : "decreasing"}] $column]
        foreach unit $column {
            lappend order {*}[lindex $unit 2]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# scan flops by clock
set flops {}
set left_out {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend left_out [$inst getName]
    }
    if {![string match SDF* $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {![string match SDFH* $master]} {
        error "scan: [$inst getName] ($master) samples on the falling edge and would need a lockup latch"
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
        error "scan: [$inst getName] is clocked from '$clock', not clk or pclk"
    }
    set box [$inst getBBox]
    dict set flops [$inst getName] [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "scan: [dict size $flops] scan flops, [llength $left_out] flops left out: [join [lsort $left_out] {, }]"

# synchronizer pairs
# a first stage is followed in its chain by its own second stage, so that its output feeds no other flop
# and no chain can end on it
set first_stage_pattern {(^|\.)u_sync_[^.]*\.stage1_q}
set second_stages {}
dict for {name flop} $flops {
    if {![regexp $first_stage_pattern $name]} continue
    set partner [string map {stage1_q stage2_q} $name]
    if {![dict exists $flops $partner] || [lindex [dict get $flops $partner] 1] ne [lindex $flop 1]} {
        error "scan: $name has no scan second stage $partner in its clock"
    }
    dict set second_stages $partner $name
}

# placement units, a flop or a synchronizer pair
set core_units {}
set bus_units {}
dict for {name flop} $flops {
    if {[dict exists $second_stages $name]} continue
    lassign $flop inst clock x y
    set members [list $name]
    if {[regexp $first_stage_pattern $name]} {
        lappend members [string map {stage1_q stage2_q} $name]
    }
    if {$clock eq "clk"} {
        lappend core_units [list $x $y $members]
    } else {
        lappend bus_units [list $x $y $members]
    }
}

# chain order
# serpentine columns about 3 um wide, close to sqrt(3 A / N), which gives the shortest strip tour of N flops
# spread over an area A at this density. The strips go to the chains in the order of their ports along the
# edge, since the floorplan places the scan ports before they are connected.
set core_chains 15
set lane_width 3.0
set port_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend port_order [list $chain [expr {[$in_box xMin] + [$out_box xMin]}]]
}
set chains [lrepeat [expr {$core_chains + 1}] {}]
foreach strip [slices [lsort -real -index 0 $core_units] $core_chains] entry [lsort -integer -index 1 $port_order] {
    lset chains [lindex $entry 0] [serpentine $strip $lane_width]
}
lset chains $core_chains [serpentine $bus_units $lane_width]

# obsolete drivers of scan_out
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]] > 0} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unloaded [$iterm getInst]
            }
        }
    }
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $results/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
        error "scan: chain $chain holds no flops"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    set wire 0.0
    foreach name $members {
        lassign [dict get $flops $name] inst clock x y
        if {$position > 0} {
            set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous_x $x
        set previous_y $y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        puts $report "$chain\t$clock\t$position\t[string map {\\ {}} $name]"
        incr position
    }

    # the constant that the RTL drives onto scan_out is removed, and the last flop drives the port through a
    # buffer of its own
    set port_net [$output getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $output connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unloaded $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$output getBBox]
    set core_box [$block getCoreArea]
    set x [expr {max([$core_box xMin], min([$core_box xMax], [$pin_box xMin]))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan: chain $chain in $clock, [llength $members] flops, [format %.0f $wire] um between flops"
}
close $report

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas where no cluster may stand: the keep-out, and each macro with its halo and half a cluster more
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {round(($macro_halo + $spare_cluster_radius) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc is_blocked {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# logic cells as placed
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend logic [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# grid squares over the core
# a square holding enough logic gets a cluster at the centre of its logic cells, so the clusters follow
# the logic regions and stay off the empty channels
set core [$block getCoreArea]
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
array set square_cells {}
foreach cell $logic {
    lassign $cell x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    lappend square_cells($key) $cell
}
proc square_site {members} {
    set sum_x 0
    set sum_y 0
    foreach cell $members {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    # a centre inside a halo moves to the nearest of the square's own free cells
    if {[is_blocked $x $y]} {
        set best {}
        set best_distance inf
        foreach cell $members {
            lassign $cell cx cy
            if {[is_blocked $cx $cy]} continue
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $cell
            }
        }
        if {$best eq {}} {
            return {}
        }
        lassign $best x y
    }
    return [list $x $y]
}

set sites {}
set skipped {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set key $column,$row
        if {![info exists square_cells($key)]} continue
        if {[llength $square_cells($key)] < $spare_min_square_cells} {
            lappend skipped $key
            continue
        }
        set site [square_site $square_cells($key)]
        if {$site ne {}} {
            lappend sites $site
        }
    }
}

# reach
# a lightly filled square gets a cluster too while some of the logic lies farther than the reach less its
# margin from every cluster, the square with the most such cells first
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
while {1} {
    set uncovered [dict create]
    foreach key $skipped {
        foreach cell $square_cells($key) {
            lassign $cell x y
            set covered 0
            foreach site $sites {
                if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                dict incr uncovered $key
            }
        }
    }
    if {[dict size $uncovered] == 0} break
    set worst [lindex [lsort -stride 2 -index 1 -integer -decreasing $uncovered] 0]
    set skipped [lsearch -all -inline -not -exact $skipped $worst]
    set site [square_site $square_cells($worst)]
    if {$site eq {}} {
        puts "spares: square $worst has logic out of reach but no free place for a cluster"
        continue
    }
    lappend sites $site
    puts "spares: square $worst added for reach"
}
puts "spares: [llength $sites] clusters from [expr {$columns * $grid_rows}] grid squares"

# the clusters nearest the middle region's centre take the middle mix
lassign $spare_middle_centre middle_x middle_y
set ranked {}
set index 0
foreach site $sites {
    lassign $site x y
    lappend ranked [list $index [expr {hypot($x / double($dbu) - $middle_x, $y / double($dbu) - $middle_y)}]]
    incr index
}
set middle {}
foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$spare_middle_clusters - 1}]] {
    lappend middle [lindex $entry 0]
}
puts "spares: [llength $middle] clusters in the middle region"

# cells of a cluster
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set row_height [[$tie_low getSite] getHeight]
set cluster_width [expr {round(2 * $spare_cluster_radius * $dbu)}]
set number 0
foreach site $sites {
    lassign $site centre_x centre_y
    set prefix [format spare_c%02d $number]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]

    if {[lsearch -exact $middle $number] >= 0} {
        set mix [concat [list tielo $spare_tie_low 1 tiehi $spare_tie_high 1] $spare_mix_middle]
    } else {
        set mix [concat [list tielo $spare_tie_low 1 tiehi $spare_tie_high 1] $spare_mix_outer]
    }

    # the cells stand in rows around the centre; the detailed placer legalizes them
    set width 0
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set width [expr {$width + $count * [$master getWidth]}]
    }
    set rows [expr {int(ceil(double($width) / $cluster_width))}]
    set x [expr {$centre_x - $cluster_width / 2}]
    set y [expr {$centre_y - ($rows / 2) * $row_height}]
    set placed {}
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            if {$x + [$master getWidth] > $centre_x + $cluster_width / 2} {
                set x [expr {$centre_x - $cluster_width / 2}]
                set y [expr {$y + $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            lappend placed $inst
        }
    }

    # tie cells drive every input; flops take the low one on clock, scan enable, scan input and data,
    # so the tree builder and the scan stitch never see them
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match TIELO* [[$inst getMaster] getName]]} {
                    $iterm connect $low
                } elseif {[string match TIEHI* [[$inst getMaster] getName]]} {
                    $iterm connect $high
                }
                continue
            }
            if {[string match *_flop_* [$inst getName]] || [$mterm getName] in {A1 B1 A}} {
                $iterm connect $low
            } else {
                $iterm connect $high
            }
        }
    }

    # repair and resizing leave the spares and their tie nets alone
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr number
}

# the pool by type
set count_by_master [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict incr count_by_master [[$inst getMaster] getName]
}
set total 0
dict for {master_name count} $count_by_master {
    puts "spares: $count $master_name"
    incr total $count
}
puts "spares: $total cells in $number clusters"

source [file join [file dirname [info script]] common.tcl]

read_db $results/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sram clock pins and macro clock gates off the tree
# the tree builder gives macros a branch of their own that runs well ahead of the registers, so each
# two-port macro's clock pins and each single-port macro's clock gate are taken off here, and hung on the
# register tree once it stands
proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

set sram_clocks {}
set macro_gates {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend sram_clocks $iterm $iterm $net
                $iterm disconnect
                continue
            }
            if {![is_clock_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set gated [[$inst findITerm GCLK] getNet]
            set macro_pin ""
            foreach load [$gated getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    set macro_pin $load
                }
            }
            if {$macro_pin eq ""} continue
            if {[llength [$gated getITerms]] != 2} {
                error "macro clock gate [$inst getName] drives [expr {[llength [$gated getITerms]] - 1}] pins"
            }
            $gated setSigType CLOCK
            lappend sram_clocks $iterm $macro_pin $net
            lappend macro_gates $inst
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $sram_clocks] / 3 - [llength $macro_gates]}] SRAM clock pins and [llength $macro_gates] macro clock gates taken off the tree"

# trees for clk and pclk
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$tree_options

# sram leaf buffers and macro clock gates
# each two-port SRAM clock pin gets a buffer beside it, and each single-port macro's gate is moved beside
# its clock pin; either is fed from the net that feeds the nearest leaf buffer of the register tree, so
# the macro is clocked at the level of the registers around it
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        set below [clock_leaves $output]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}

set sram_leaf_master [$db findMaster $sram_clock_buffer]
set index 0
set gates 0
set gate_feeds {}
set gate_feed_choices 6
set macro_gate_master [$db findMaster $macro_clock_gate]
foreach {clock_pin macro_pin root} $sram_clocks {
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach leaf [clock_leaves $root] {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set nearest [lindex $ranked 0 1]
    set feed [[$nearest findITerm A] getNet]
    if {$clock_pin eq $macro_pin} {
        set driver [odb::dbInst_create $block $sram_leaf_master sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$driver findITerm A] connect $feed
        [$driver findITerm Y] connect $net
        $macro_pin connect $net
        incr index
    } else {
        set driver [$clock_pin getInst]
        $driver swapMaster $macro_gate_master
        $clock_pin connect $feed
        dict set gate_feeds [$driver getName] [list $clock_pin $macro_pin $nearest [lmap entry [lrange $ranked 0 $gate_feed_choices-1] {lindex $entry 1}]]
        incr gates
    }
    set master [$driver getMaster]
    set box [[$macro_pin getInst] getBBox]
    set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $driver setLocation $x $pin_y
    $driver setPlacementStatus PLACED
}

# macro clock gate feeds
# a macro gate adds about 20 ps more than the leaf buffer that it stands in for, which put some macro
# clock pins over 30 ps behind the registers at SS, so each gate takes, among the feeds of its six nearest
# leaves, the one that brings its macro pin nearest the mean arrival at the registers, sampled at one
# register of each leaf
proc pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc feed_arrival {leaf} {
    return [clock_arrival [get_pins [$leaf getName]/A] slow]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_outputs {}
foreach {clock_pin macro_pin root} $sram_clocks {
    if {[[$clock_pin getInst] getName] in [dict keys $gate_feeds]} {
        set clock_root $root
        break
    }
}
foreach leaf [clock_leaves $clock_root] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaf_outputs [clock_arrival [get_pins [pin_name $iterm]] slow]
            break
        }
    }
}
set target [expr {[tcl::mathop::+ {*}$leaf_outputs] / double([llength $leaf_outputs])}]
set moved 0
dict for {name entry} $gate_feeds {
    lassign $entry clock_pin macro_pin nearest candidates
    set gate_delay [expr {[clock_arrival [get_pins [pin_name $macro_pin]] slow] - [feed_arrival $nearest]}]
    set chosen $nearest
    set error ""
    foreach leaf $candidates {
        set offset [expr {abs([feed_arrival $leaf] + $gate_delay - $target)}]
        if {$error eq "" || $offset < $error} {
            set chosen $leaf
            set error $offset
        }
    }
    if {$chosen ne $nearest} {
        $clock_pin disconnect
        $clock_pin connect [[$chosen findITerm A] getNet]
        incr moved
    }
}
puts "cts: [format %.1f $target] ps mean register arrival at SS, $moved of $gates macro clock gates fed from another leaf"

global_connect
detailed_placement
puts "cts: $index SRAM leaf buffers added, $gates macro clock gates moved"
write_stage cts_tree

# timing against the tree
# the port budgets count from the mean clock arrival, which exists only now
read_modes
estimate_parasitics -placement
write_figures cts_tree
report_clock_skew -digits 1 > $results/cts_skew.rpt

# repair at both corners
# placement repair leaves SLVT near its cap of 28% of the cells, so no later repair swaps Vt
repair_timing -setup -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage cts

# reports
estimate_parasitics -placement
write_figures cts
report_clock_skew -digits 1 >> $results/cts_skew.rpt
add_figure cts port_register_gap_ps [format %.1f [write_port_registers cts]]
report_wns > $results/cts_timing.rpt
report_tns >> $results/cts_timing.rpt
report_worst_slack -max >> $results/cts_timing.rpt
report_worst_slack -min >> $results/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/cts_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $results/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $results/cts_timing.rpt
report_limits $results/cts_drv.rpt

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
foreach {clock_pin macro_pin root} $sram_clocks {
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf [clock_leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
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
        $clock_pin connect $feed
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

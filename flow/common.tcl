set top mahaleb_ccd
set results $::env(RESULTS)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# outline
# fixed by the SoC floorplan, from the derivation at 62% utilization in the specification
set die_width 257.634
set die_height 198.180
set core_margin 1.08
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3.0}]

# macros
set macro_halo 2.0
set pin_channel 18.0
set west_band 14.0
set buffer_gap 10.0

# scan
set reset_synchronizers {u_rst_core u_rst_apb}

# spare cells
# a cluster on each 23 um grid square that is mostly logic, about 60 over the standard-cell area, and on
# any other square that logic more than 25 um from every cluster needs. Cells move after the pool is
# placed (legalization, clock tree, repair), so squares are added while logic lies farther than the reach
# less a margin, and the reach holds on the routed layout
set spare_grid_pitch 23.0
set spare_min_square_cells 700
set spare_reach 25.0
set spare_reach_margin 1.0
set spare_cluster_radius 2.5
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# a spare flop put to use joins a leaf of clk with at most this many others
set eco_leaf_sinks 2
# the middle logic region holds the clusters nearest its centre; they take the larger mix, so that the
# region alone holds a change of some 70 flops, 230 drivers and 330 gates with a quarter to spare
set spare_middle_centre {177.0 81.0}
set spare_middle_clusters 18
set spare_mix_middle {
    flop SDFHx1_ASAP7_75t_R 6
    nand2 NAND2x2_ASAP7_75t_L 4
    nor2 NOR2x2_ASAP7_75t_L 4
    aoi22 AOI22x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 2
    xor2 XOR2x2_ASAP7_75t_L 2
    xnor2 XNOR2x2_ASAP7_75t_L 2
    and2 AND2x2_ASAP7_75t_L 2
    or2 OR2x2_ASAP7_75t_L 2
    buf4 BUFx4_ASAP7_75t_L 6
    inv4 INVx4_ASAP7_75t_L 6
    buf8 BUFx8_ASAP7_75t_L 4
}
set spare_mix_outer {
    flop SDFHx1_ASAP7_75t_R 4
    nand2 NAND2x2_ASAP7_75t_L 3
    nor2 NOR2x2_ASAP7_75t_L 3
    aoi22 AOI22x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 2
    xor2 XOR2x2_ASAP7_75t_L 2
    xnor2 XNOR2x2_ASAP7_75t_L 2
    and2 AND2x2_ASAP7_75t_L 2
    or2 OR2x2_ASAP7_75t_L 2
    buf4 BUFx4_ASAP7_75t_L 2
    inv4 INVx4_ASAP7_75t_L 2
    buf8 BUFx8_ASAP7_75t_L 2
}

# rows and routing
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set keepout_layers {M1 M2 M3 M4}
set place_density 0.70

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# the RTL names the RVT gate, whose delay into the macro clock pin left the macro pins up to 38 ps behind
# the registers at SS
set macro_clock_gate ICGx8DC_ASAP7_75t_SL

# repair
# the HB delay cells fall under the fractional drive bar, but hold repair at the SRAM inputs needs about
# half as many of them as of buffers
set hold_margin 5
set slew_margin 10
# sign-off read the worst setup slack 1.6 ps below the flow's on the layout of run r13, and 4.9 ps below
# on that of run r114 (+1.2 against +6.1 ps, m_coh_tready into the output register): the port budgets
# count from the register nearest the mean clock arrival, and sign-off's own session takes another one,
# 6.1 ps later, than the flow's
set eco_setup_margin 8.0
# on the release 1.2 layout sign-off read the worst hold slack 1.3 ps below the flow's (+2.1 against
# +3.4 ps at FF, a tile buffer's data input behind its macro clock gate)
set eco_hold_margin 6.0
# a point under the specification's 28% SLVT cap, so that a later ECO has room
set slvt_target_pct 27.0
set slvt_recovery_tolerance 0.2
set slvt_recovery_batch 400
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set route_adjustment 0.25
set route_iterations 100
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

proc read_list {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

proc write_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc write_figures {name} {
    global results
    set cells 0
    set slvt 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set report [open $results/$name.figures w]
    puts $report "stage $name"
    puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $report "hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $report "cell_count $cells"
    puts $report "cell_area_um2 [format %.1f $area]"
    puts $report "slvt_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]"
    close $report
}

# both modes once the tree stands
# shift mode times the reset pins as clocked inputs (test_mode bypasses the synchronizers), so its hold and
# removal checks are repaired too
proc read_modes {} {
    global kit
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene shift_slow -mode shift -liberty [read_list $kit/lib_ss.list]
    define_scene shift_fast -mode shift -liberty [read_list $kit/lib_ff.list]
}

proc add_figure {name key value} {
    global results
    set report [open $results/$name.figures a]
    puts $report "$key $value"
    close $report
}

proc count_lines {path pattern} {
    if {![file exists $path]} {
        return 0
    }
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp -- $pattern $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# registers on port paths
# budgets count from the mean clock arrival, so each register that a port reaches must lie close to it
set budget_ports {s_new_* s_ref_* m_coh_* apb_* irq scan_in* scan_out*}
set port_register_window 30.0

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# electrical repair
# scan_en stands at a constant in both modes, which hides its buffer tree from repair and from the
# limit reports, while sign-off still holds those nets to the slew limit, so its case analysis is
# lifted around them
proc repair_design_with_scan {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}

# threshold voltage recovery
# setup repair takes SLVT wherever it gains, so after routing the cells with the most setup slack go back
# to their LVT twins, which share the footprint and the pins, until the share is under the target. A group
# of swaps that takes the worst setup slack more than the tolerance below where it started is taken back
# and tried again in halves, since a swap also changes the load on its drivers, which may be critical.
proc recover_slvt {target_pct tolerance_ps batch} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set name [$master getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        incr slvt
        set twin [$db findMaster "[string range $name 0 end-2]L"]
        if {$twin eq "NULL"} continue
        set slack ""
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set slack ""
                break
            }
            set value [get_property $pin slack_max]
            if {$value eq "" || $value eq "INF"} continue
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack eq ""} continue
        lappend candidates [list $slack $inst $twin $master]
    }
    set excess [expr {$slvt - int(floor($target_pct * $cells / 100.0))}]
    set start [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set limit [expr {$start - $tolerance_ps}]
    set swapped 0
    set index 0
    set size $batch
    set candidates [lsort -real -decreasing -index 0 $candidates]
    while {$swapped < $excess && $index < [llength $candidates]} {
        set group [lrange $candidates $index [expr {$index + min($size, $excess - $swapped) - 1}]]
        foreach candidate $group {
            [lindex $candidate 1] swapMaster [lindex $candidate 2]
        }
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$worst >= $limit} {
            incr index [llength $group]
            incr swapped [llength $group]
            set size [expr {min($batch, 2 * $size)}]
            continue
        }

        # a group that costs slack is halved until one cell is left, and that cell stays SLVT
        foreach candidate $group {
            [lindex $candidate 1] swapMaster [lindex $candidate 3]
        }
        if {[llength $group] > 1} {
            set size [expr {max(1, [llength $group] / 2)}]
        } else {
            incr index
        }
    }
    set share [expr {100.0 * ($slvt - $swapped) / max($cells, 1)}]
    puts "recover_slvt: $swapped of $slvt SLVT cells to LVT, share [format %.2f $share] %, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    return $swapped
}

proc report_limits {path} {
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set_case_analysis 0 [get_ports scan_en]
}

proc write_port_registers {name} {
    global results budget_ports port_register_window
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [[$inst getMaster] getName] 1
        }
    }
    set report [open $results/${name}_ports.rpt w]
    set worst 0.0
    foreach clock [all_clocks] {
        set clock_pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $macros [get_property $cell ref_name]]} continue
            dict set clock_pins [get_full_name $cell] $pin
        }
        set near {}
        set ports [get_ports $budget_ports]
        set paths [concat \
            [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
            [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]]
        foreach path $paths {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                set owner [get_full_name [get_cells -quiet -of_objects $end]]
                if {[dict exists $clock_pins $owner]} {
                    dict set near $owner 1
                }
            }
        }
        if {![dict size $near]} continue
        foreach corner {slow fast} {
            set total 0.0
            set count 0
            set times {}
            dict for {owner pin} $clock_pins {
                set time [clock_arrival $pin $corner]
                if {$time eq ""} continue
                dict set times $owner $time
                set total [expr {$total + $time}]
                incr count
            }
            set mean [expr {$total / max($count, 1)}]
            set gaps {}
            foreach owner [dict keys $near] {
                if {![dict exists $times $owner]} continue
                lappend gaps [list [expr {[dict get $times $owner] - $mean}] $owner]
            }
            set gaps [lsort -real -index 0 $gaps]
            set low [lindex $gaps 0 0]
            set high [lindex $gaps end 0]
            set spread [expr {max(abs($low), abs($high))}]
            set worst [expr {max($worst, $spread)}]
            puts $report "[get_name $clock] $corner mean_ps [format %.1f $mean] registers [llength $gaps] early_ps [format %.1f $low] late_ps [format %.1f $high]"
            foreach gap [concat [lrange $gaps 0 2] [lrange $gaps end-2 end]] {
                puts $report "    [format %7.1f [lindex $gap 0]] [lindex $gap 1]"
            }
        }
    }
    puts $report "port_register_gap_ps [format %.1f $worst] window_ps $port_register_window"
    close $report
    return $worst
}

# timing views
# every stage times both corners, with the SRAMs' typical views in each
define_corners slow fast
foreach library [read_list $kit/lib_ss.list] {
    read_liberty -corner slow $library
}
foreach library [read_list $kit/lib_ff.list] {
    read_liberty -corner fast $library
}

# cells barred from repair
# as in synthesis: the fractional drive cells, and the flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

source [file join [file dirname [info script]] common.tcl]

# the spliced layout, read as the router left it
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
read_modes
source $platform/setRC.tcl
check_placement -verbose

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef

# final database and netlist
write_db $results/eco.odb
write_verilog -remove_cells $filler_cells $::env(FINAL_NETLIST)

# figures and reports
write_figures eco
add_figure eco router_violations [count_lines $::env(ROUTE_DRC) {violation type}]
add_figure eco port_register_gap_ps [format %.1f [write_port_registers eco]]
report_limits $results/eco_drv.rpt
add_figure eco limit_violations [count_lines $results/eco_drv.rpt VIOLATED]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unrouted
    puts "eco: $net unrouted"
}
add_figure eco unrouted_nets $unrouted
report_wns > $results/eco_timing.rpt
report_tns >> $results/eco_timing.rpt
report_worst_slack -max >> $results/eco_timing.rpt
report_worst_slack -min >> $results/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results/eco_timing.rpt

# paths through the patch, at both corners
set used_spares [read_list $::env(USED_SPARES)]
set patch_pins [get_pins -of_objects [get_cells $used_spares] -filter "direction==output"]
set report [open $results/eco_patch_paths.rpt w]
foreach corner {slow fast} {
    foreach check {max min} {
        set paths [find_timing_paths -through $patch_pins -path_delay $check -corner $corner -group_path_count 1]
        foreach path $paths {
            puts $report "$corner $check slack_ps [get_property $path slack] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
}
close $report
report_checks -through $patch_pins -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/eco_patch_paths.rpt
report_checks -through $patch_pins -path_delay min -corner fast -digits 1 >> $results/eco_patch_paths.rpt

# clock of the used flops against the registers of clk
set report [open $results/eco_clock_leaves.rpt w]
foreach corner {slow fast} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set time [clock_arrival $pin $corner]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    set mean [expr {$total / max(1, $count)}]
    puts $report "$corner mean_register_arrival_ps [format %.1f $mean] registers $count"
    set worst 0.0
    foreach name $used_spares {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set time [clock_arrival $pin $corner]
        if {$time eq ""} {
            error "eco: no clock arrival at $name/CLK"
        }
        set offset [expr {$time - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        puts $report "$corner $name arrival_ps [format %.1f $time] offset_ps [format %.1f $offset]"
    }
    add_figure eco spare_flop_clock_offset_${corner}_ps [format %.1f $worst]
}
close $report

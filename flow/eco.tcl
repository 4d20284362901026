source [file join [file dirname [info script]] common.tcl]

read_db $results/routed.odb
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_start.spef
read_spef $results/eco_start.spef
write_figures eco_start

set block [ord::get_db_block]
file delete -force $results/eco_drc.rpt

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair of the last misses
remove_fillers
global_route -start_incremental
repair_design_with_scan -slew_margin $slew_margin
# the last few picoseconds take threshold-voltage swaps, which the earlier stages leave out to hold
# the SLVT share down
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement

# touched nets
# the router keeps a routed net's wires as they are, so every net on a new, resized or moved cell loses them
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# nets that the repair rewired lose their wires too
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental

if {[dict size $touched]} {
    detailed_route -output_drc $results/eco_drc.rpt -verbose 1
} else {
    file copy -force $results/route_drc.rpt $results/eco_drc.rpt
}

# threshold voltage recovery on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_routed.spef
read_spef $results/eco_routed.spef
recover_slvt $slvt_target_pct $slvt_recovery_tolerance $slvt_recovery_batch

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# final layout and netlist
write_stage eco
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $filler_cells $::env(FINAL_NETLIST)

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
write_figures eco
add_figure eco touched_nets [dict size $touched]
add_figure eco router_violations [count_lines $results/eco_drc.rpt {violation type}]
add_figure eco port_register_gap_ps [format %.1f [write_port_registers eco]]
report_wns > $results/eco_timing.rpt
report_tns >> $results/eco_timing.rpt
report_worst_slack -max >> $results/eco_timing.rpt
report_worst_slack -min >> $results/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/eco_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results/eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results/eco_timing.rpt
report_limits $results/eco_drv.rpt
add_figure eco limit_violations [count_lines $results/eco_drv.rpt VIOLATED]

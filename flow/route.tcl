source [file join [file dirname [info script]] common.tcl]

read_db $results/cts.odb
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures global_route
add_figure global_route overflow_edges [count_lines $results/congestion.rpt {violation type}]

# repair on global routes
global_route -start_incremental
repair_design_with_scan -slew_margin $slew_margin
repair_timing -setup -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
# the delay cells of hold repair drive their loads slowly, so their nets are repaired once more
repair_design_with_scan -slew_margin $slew_margin
detailed_placement
optimize_mirroring
global_route -end_incremental
write_stage global_route

# reports on global routes
estimate_parasitics -global_routing
write_figures global_route_repaired
add_figure global_route_repaired overflow_edges [count_lines $results/congestion.rpt {violation type}]
add_figure global_route_repaired port_register_gap_ps [format %.1f [write_port_registers global_route]]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $results/global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results/global_route_timing.rpt

# antennas
repair_antennas -ratio_margin 10
check_antennas -report_file $results/antenna_global_route.rpt

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# the router's patches are lost by extraction, so the layout is written first
write_stage routed

# reports
check_antennas -report_file $results/antenna_routed.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/routed.spef
read_spef $results/routed.spef
write_figures routed
add_figure routed router_violations [count_lines $results/route_drc.rpt {violation type}]
add_figure routed port_register_gap_ps [format %.1f [write_port_registers routed]]
report_wns > $results/routed_timing.rpt
report_tns >> $results/routed_timing.rpt
report_worst_slack -max >> $results/routed_timing.rpt
report_worst_slack -min >> $results/routed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/routed_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results/routed_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results/routed_timing.rpt
report_limits $results/routed_drv.rpt

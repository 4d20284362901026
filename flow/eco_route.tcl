source [file join [file dirname [info script]] common.tcl]

# every net but the changed ones stands as special wiring, which the router neither moves nor rips up
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(ECO_WORK)/congestion.rpt -verbose
check_antennas -report_file $::env(ECO_WORK)/antenna_global_route.rpt
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1
# a second call goes on from the first call's wires
if {[count_lines $::env(ECO_WORK)/route_drc.rpt {violation type}]} {
    detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_WORK)/antenna_routed.rpt

write_def $::env(ECO_WORK)/scratch_routed.def

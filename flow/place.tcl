source [file join [file dirname [info script]] common.tcl]

read_db $results/floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
write_stage taps

# scan flops
# every flop but the reset synchronizers' becomes its scan twin (SDFH or SDFL, QN output). scan_en drives
# SE, and SI reads the flop's own output until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} continue
    if {[lsearch -exact $reset_synchronizers [lindex [split [$inst getName] ./] 0]] >= 0} continue
    set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "place: $swapped flops swapped for scan flops"

# power grid
source [file join [file dirname [info script]] pdn.tcl]
write_stage pdn

# global placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_stage global_place

# scan chains
# chains are stitched by location, so they wait for the first global placement
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}

# spare cells
# they come after the stitch, which leaves them out, and before legalization, which places them
source [file join [file dirname [info script]] spares.tcl]
global_connect
write_stage spares

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement

repair_design_with_scan
detailed_placement
optimize_mirroring
write_stage resized
estimate_parasitics -placement
write_figures resized

# setup repair
# hold waits for the clock tree, since ideal clocks show no real hold
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage placed

# reports
estimate_parasitics -placement
write_figures placed
report_design_area > $results/placed_area.rpt
report_wns > $results/placed_timing.rpt
report_tns >> $results/placed_timing.rpt
report_worst_slack -max >> $results/placed_timing.rpt
report_worst_slack -min >> $results/placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/placed_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $results/placed_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $results/placed_timing.rpt
report_limits $results/placed_drv.rpt

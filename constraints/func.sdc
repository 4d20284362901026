set clk_period 709
set pclk_period 5000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# mode
# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# new pass stream
set new_in [get_ports {s_new_tdata[*] s_new_tvalid s_new_tlast s_new_tuser[*]}]
set_input_delay {*}$core -max 320 $new_in
set_input_delay {*}$core -min 0 $new_in
set_output_delay {*}$core -max 320 [get_ports s_new_tready]
set_output_delay {*}$core -min 0 [get_ports s_new_tready]

# reference stream
set ref_in [get_ports {s_ref_tdata[*] s_ref_tvalid s_ref_tlast}]
set_input_delay {*}$core -max 320 $ref_in
set_input_delay {*}$core -min 0 $ref_in
set_output_delay {*}$core -max 320 [get_ports s_ref_tready]
set_output_delay {*}$core -min 0 [get_ports s_ref_tready]

# coherence stream
set coh_out [get_ports {m_coh_tdata[*] m_coh_tvalid m_coh_tlast}]
set_input_delay {*}$core -max 285 [get_ports m_coh_tready]
set_input_delay {*}$core -min 0 [get_ports m_coh_tready]
set_output_delay {*}$core -max 285 $coh_out
set_output_delay {*}$core -min 0 $coh_out

# apb
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$bus -max 2500 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set_output_delay {*}$bus -max 2500 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# test
set scan_core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$bus -max [expr {0.25 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max [expr {0.25 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# clock crossings
# clk and pclk are asynchronous and meet only in two-flop synchronizers behind toggle handshakes,
# so the core to bus direction is bounded to one core period without clock latency
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# bus to core bounded alike
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n is asserted asynchronously and released through its reset synchronizer, so it is bounded to one
# core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# presetn is released through its own synchronizer in the bus domain
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# the list holds LVT, RVT and SLVT at SS with the macros last, so the first file sets the units
set list [open $::env(LIB_LIST)]
set libraries [split [string trim [read $list]] "\n"]
close $list
foreach library $libraries {
    read_liberty $library
}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, so the layout could not swap them for scan flops; the kit's
# fractional drive cells are barred as in the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# sources
read_rtl -top $top -include $::env(RTL_DIR) {*}$::env(RTL_FILES)

# registers
# registers keep their names and values so that signoff's rtl check and the equivalence check can pair
# them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT leaks most and is capped at 28% of the cells, so its cells are priced a tenth above their area
set_layout_estimate -figures {leak_price 0.1}

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# the netlist hangs on the order in which gates are met, and a small change of the text draws it anew by
# several per cent: four draws are built and the best by the estimate stands
synthesize -effort $::env(SYNTH_EFFORT) -tries 4 -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -digits 1 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v

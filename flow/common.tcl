set top mahaleb_ccd
set results $::env(RESULTS)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# outline
set utilization 0.62
set aspect 1.3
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

# timing views at the slow corner
foreach library [read_list $kit/lib_ss.list] {
    read_liberty $library
}

# cells barred from repair
# as in synthesis: the fractional drive cells, and the flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

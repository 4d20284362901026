set_thread_count 1

# libraries
set list [open $::env(LIB_LIST)]
set libraries [split [string trim [read $list]] "\n"]
close $list
foreach library $libraries {
    read_liberty $library
}

# cells
# a patch that goes onto spare cells may use the spares' masters alone, which the list file names;
# otherwise the same cells as the block's synthesis
if {[info exists ::env(PATCH_CELLS)] && $::env(PATCH_CELLS) ne ""} {
    set list [open $::env(PATCH_CELLS)]
    set allowed [split [string trim [read $list]] "\n"]
    close $list
    set barred {}
    foreach cell [get_lib_cells */*] {
        set name [get_name $cell]
        if {[lsearch -exact $allowed $name] < 0} {
            lappend barred $name
        }
    }
    set_dont_use $barred
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
}

# sources
read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $::env(PATCH_SDC)

synthesize -effort high

report_cell_usage > $::env(PATCH_DIR)/cells.rpt
report_checks -path_count 5 -digits 1 > $::env(PATCH_DIR)/timing.rpt
write_register_record $::env(PATCH_DIR)/registers.tsv
write_netlist $::env(PATCH_DIR)/patch.v

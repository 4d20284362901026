set_thread_count 1

# libraries
set list [open $::env(LIB_LIST)]
set libraries [split [string trim [read $list]] "\n"]
close $list
foreach library $libraries {
    read_liberty $library
}

# cells
# the same cells as the block's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# sources
read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)

read_sdc $::env(PATCH_SDC)

synthesize -effort high

report_cell_usage > $::env(PATCH_DIR)/cells.rpt
write_netlist $::env(PATCH_DIR)/patch.v

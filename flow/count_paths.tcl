# setup at SS into the core holding register from the count's fields and from the transfer address, on the
# sign-off's own database, extraction and constraints
set file [open $::env(KIT_DIR)/lib_ss.list]
foreach lib [split [string trim [read $file]] "\n"] {
    read_liberty $lib
}
close $file
read_db $::env(SIGNOFF_DIR)/layout/final.odb
set spef $::env(SIGNOFF_DIR)/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# the constraints give times in ns and loads in fF, and the reports give ps and fF
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SIGNOFF_DIR)/timing/func/SS/effective.sdc
set_cmd_units -time ps -capacitance fF
set hold [get_pins -hierarchical {u_apb.hold_q*/D}]
foreach {name pattern} {fields u_sequencer.fallback_running* fields u_sequencer.fallback_previous* transfer u_apb.xfer_address*} {
    set from [get_cells -hierarchical $pattern]
    puts "count_paths: $name [llength $from] registers from $pattern"
    report_checks -path_delay max -from $from -to $hold -group_path_count 1 -format full -digits 1
}
report_checks -path_delay max -from [get_cells -hierarchical {u_sequencer.fallback_running*}] -to [get_cells -hierarchical {u_sequencer.fallback_running*}] -format full -digits 1

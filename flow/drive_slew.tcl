# slews of the drive test's planted net at SS, on the sign-off's own database, extraction and constraints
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
set net [get_nets drive_test_net]
foreach pin [get_pins -of_objects $net] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    puts [format "drive_slew: %-28s %-6s rise %.1f ps, fall %.1f ps" [get_full_name $pin] [get_property $pin direction] $rise $fall]
}
report_net -digits 3 drive_test_net

set top mahaleb_ccd
set kit $::env(KIT_DIR)
set mode $::env(MODE)
set side $::env(SDC_SIDE)
set work $::env(ABSTRACT_DIR)
set_thread_count $::env(THREADS)

proc read_list {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

# both sign-off corners, as in the flow, so that the source constraints find the same registers at the
# mean clock arrival as when the hand-off constraints were written
define_corners slow fast
foreach library [read_list $kit/lib_ss.list] {
    read_liberty -corner slow $library
}
foreach library [read_list $kit/lib_ff.list] {
    read_liberty -corner fast $library
}

# project constraints on the final database
# with the hand-off parasitics, so that only the constraints differ between the two sides
if {$side eq "project"} {
    read_db $::env(ECO_DB)
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set file [open $work/sdc_project_$mode.tsv w]
    foreach corner {slow fast} {
        puts $file "$corner\t[worst_slack -max -corner $corner]\t[worst_slack -min -corner $corner]"
    }
    close $file
    exit
}

# hand-off constraints on the hand-off netlist
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# nothing of the flow's own
# a top reads these constraints without the sign-off procedures or any file of this machine
set file [open $::env(SDC)]
set text [read $file]
close $file
set problems {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*(source|proc)\s} $line]
        || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]
        || [regexp {(^|[\s\{\"])/[A-Za-z]} $line]} {
        lappend problems $line
    }
}
if {[llength $problems]} {
    error "sdc_check: $::env(SDC) leans on the flow:\n[join $problems \n]"
}

# read without a warning
with_output_to_variable messages {read_sdc $::env(SDC)}
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR)} $messages]} {
    error "sdc_check: $::env(SDC) does not read cleanly"
}

# worst slack against the project constraints
# write_sdc rounds every value to 0.0001 ps and names the reference registers of the source constraints,
# so a larger difference means that a constraint was lost or changed
set tolerance 0.01
set file [open $work/sdc_project_$mode.tsv]
set project [split [string trim [read $file]] "\n"]
close $file
set table [open $work/sdc_$mode.tsv w]
puts $table "corner\tquantity\tproject_ps\thandoff_ps\tdifference_ps\tstatus"
set failed 0
foreach row $project {
    lassign [split $row "\t"] corner setup hold
    foreach quantity {setup_slack hold_slack} reference [list $setup $hold] option {-max -min} {
        set value [worst_slack $option -corner $corner]
        set difference [expr {$value - $reference}]
        set status [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
        if {$status ne "ok"} {
            incr failed
        }
        set line [format "%s\t%s\t%.2f\t%.2f\t%.3f\t%s" $corner $quantity $reference $value $difference $status]
        puts $table $line
        puts "sdc_check $mode $line"
    }
}
close $table
if {[llength $project] != 2 || $failed} {
    error "sdc_check: $mode differs from the project constraints beyond $tolerance ps"
}

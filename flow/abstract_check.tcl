set top mahaleb_ccd
set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set work $::env(ABSTRACT_DIR)
set_thread_count $::env(THREADS)

proc read_list {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

proc time_or_none {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}

# port timing of the loaded design
# one row a port and quantity, so that both sessions write the same table
proc write_ports {path} {
    # the port delays count from a register inside the block, whose clock path shares buffers with the
    # port registers, and the pessimism credit for that shared path (up to 28 ps at SS) is one that no top
    # level can have, so it is left out on both sides
    set ::sta_crpr_enabled 0

    set file [open $path w]
    puts $file "port\tquantity\tvalue"
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in $clock_ports} continue
        set object [get_ports $port]
        if {[get_property $object direction] eq "output"} {
            set late [tcl::mathfunc::max [get_property $object arrival_max_rise] [get_property $object arrival_max_fall]]
            set early [tcl::mathfunc::min [get_property $object arrival_min_rise] [get_property $object arrival_min_fall]]
            puts $file "$port\tarrival_max\t[time_or_none $late]"
            puts $file "$port\tarrival_min\t[time_or_none $early]"
        }
        puts $file "$port\tsetup_slack\t[time_or_none [get_property $object slack_max]]"
        puts $file "$port\thold_slack\t[time_or_none [get_property $object slack_min]]"
    }

    # clock insertion
    # the model holds the tree's latency without derates, which the top applies, so both sides are read
    # without them
    unset_timing_derate
    foreach clock [all_clocks] {
        with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
        set at [string first "rise -> rise" $text]
        if {$at < 0 || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} [string range $text $at end] -> early late]} {
            error "no clock latency for [get_name $clock]:\n$text"
        }
        puts $file "[get_name $clock]\tinsertion_min\t[time_or_none $early]"
        puts $file "[get_name $clock]\tinsertion_max\t[time_or_none $late]"
    }
    close $file
}

# flat block
if {$::env(ABSTRACT_SIDE) eq "flat"} {
    foreach lef [read_list $kit/lef.list] {
        read_lef $lef
    }
    foreach library [read_list $kit/lib_$corner.list] {
        read_liberty $library
    }
    read_verilog $::env(NETLIST)
    link_design $top
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    report_worst_slack -max
    report_worst_slack -min

    # budgets at the wrapper's ports
    # a port delay counts from the arrival at a register's clock pin inside the block, which the wrapper
    # lacks, so that arrival is added to the delay: late for input -max and output -min, early otherwise
    write_sdc $work/flat_$corner.sdc
    set file [open $work/flat_$corner.sdc]
    set text [read $file]
    close $file
    regsub -all {\\\n\s*} $text { } text
    set wrapper [open $work/wrapper_$corner.sdc w]
    foreach line [split $text "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
        set pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
        if {[regexp $pattern $line -> direction delay options pin ports]} {
            set early [get_property [get_pins $pin] arrival_min_rise]
            set late [get_property [get_pins $pin] arrival_max_rise]
            set sides [regexp -all -inline -- {-min|-max} $options]
            if {![llength $sides]} {
                set sides {-max -min}
            }
            regsub -all -- {-min |-max } $options {} options
            foreach side $sides {
                set arrival [expr {($side eq "-max") == ($direction eq "input") ? $late : $early}]
                set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
                puts $wrapper "set_${direction}_delay [format %.4f $value] $options $side $ports"
            }
            continue
        }
        if {[string match "*-reference_pin*" $line]} {
            error "abstract_check: cannot move the reference of '$line' to the wrapper"
        }
        # constraints on objects inside the block have nothing to hold on to at the wrapper
        if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
            puts $wrapper "# left out: $line"
            continue
        }
        puts $wrapper $line
    }
    close $wrapper

    write_ports $work/flat_$corner.tsv
    exit
}

# timing model in a one-instance wrapper
# the wrapper takes its ports from the model, so a port that the model lacks is missing from its table
read_liberty $::env(MODEL)
set cell [get_lib_cells */$top]
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
        dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [get_property $pin direction]
}
set names [lsort -dictionary [dict keys $widths]]
set file [open $work/wrapper_$corner.v w]
puts $file "module ${top}_wrapper ([join $names {, }]);"
foreach name $names {
    set width [dict get $widths $name]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
}
puts $file "  $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $work/wrapper_$corner.v
link_design ${top}_wrapper
read_sdc $work/wrapper_$corner.sdc
report_worst_slack -max
report_worst_slack -min
write_ports $work/model_$corner.tsv

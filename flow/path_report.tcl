set results $::env(RESULTS)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set check $::env(PATH_CHECK)
set count $::env(PATH_COUNT)
set_thread_count $::env(THREADS)

# one corner
set file [open $kit/lib_$corner.list]
set libraries [split [string trim [read $file]] "\n"]
close $file
foreach library $libraries {
    read_liberty $library
}
read_db $results/eco.odb

# parasitics
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
    set spef $::env(PATH_SPEF)
} else {
    set spef $results/paths_$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# constraints
# the port budgets take their reference register from the arrivals at the time the SDC is read, so the
# parasitics are read ahead of it, and once more after it has set the port loads
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation

proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} {
        return "-"
    }
    return [get_full_name $object]
}

# unit and bus of a pin
# the netlist is flat, and a cell keeps its RTL instance path in its name, with dots between the levels,
# so the unit is the name up to its last dot; cells that the layout added have no dot and belong to the top
proc unit_of {instance} {
    if {[regexp {^(.*)\.[^.]+$} $instance -> unit]} {
        return $unit
    }
    return top
}

proc bus_of {name} {
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

proc describe {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [dict create pin $name cell "" unit port local $name bus [bus_of $name] sram - port $name]
    }
    set cell [get_property $pin instance]
    set instance [get_full_name $cell]
    set port [get_property $pin name]
    set unit [unit_of $instance]
    set local [string range $name [expr {$unit eq "top" ? 0 : [string length $unit] + 1}] end]
    set sram -
    if {[[[[ord::get_db_block] findInst $instance] getMaster] isBlock]} {
        set sram [get_property $cell ref_name]
    }
    return [dict create pin $name cell $instance unit $unit local $local bus "[bus_of $instance]/[bus_of $port]" \
        sram $sram port -]
}

# logic depth, delays and skew
# the cells strictly between the start and the end register, the data path from the launching clock pin
# split into cell and wire delay, and the skew between the two clock pins, midway between early and late
proc clock_pin_of {pin} {
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin is_port]} {
        return ""
    }
    if {[get_property $pin is_clock]} {
        return $pin
    }
    foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        if {[get_property $from is_clock]} {
            return $from
        }
    }
    return ""
}

proc clock_mid {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc stages {path delay start end} {
    set depth 0
    set buffers 0
    set delay_cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [clock_pin_of [get_property $path endpoint_clock_pin]]
    set last [expr {$launch eq "" ? "" : [get_property $launch arrival_${delay}_rise]}]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
        if {$last ne ""} {
            if {$output} {
                set cell_delay [expr {$cell_delay + $arrival - $last}]
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $last}]
            }
        }
        set last $arrival
        if {!$output} continue
        set cell [get_property $pin instance]
        set instance [get_full_name $cell]
        if {$instance eq $start || $instance eq $end} continue
        incr depth
        if {[string match HB* [get_property $cell ref_name]]} {
            incr delay_cells
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr buffers
        }
    }
    set skew -
    if {$launch ne "" && $capture ne ""} {
        set skew [format %.1f [expr {[clock_mid $capture] - [clock_mid $launch]}]]
    }
    return [list $depth $buffers $delay_cells $cell_delay $wire_delay $skew]
}

# worst endpoints
# one path to each endpoint, the worst endpoints of all groups pooled, then one row for each endpoint bus
set pool 1000
set delay [dict get {setup max hold min} $check]
set ends {}
foreach path [find_timing_paths -path_delay $delay -group_path_count $pool -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} continue
    dict set ends $end [list $slack $path]
}
set ranked [lrange [lsort -real -index 0 [dict values $ends]] 0 [expr {$pool - 1}]]
if {[llength $ranked] < $count} {
    error "path report: $mode $corner $check has [llength $ranked] constrained endpoints, fewer than $count"
}

set buses {}
foreach entry $ranked {
    lassign $entry slack path
    set key [dict get [describe [get_property $path endpoint]] bus]
    dict lappend buses $key $path
}

set rows {}
dict for {key paths} $buses {
    set path [lindex $paths 0]
    set from [describe [get_property $path startpoint]]
    set to [describe [get_property $path endpoint]]
    lassign [stages $path $delay [dict get $from cell] [dict get $to cell]] depth buffers delay_cells cell_delay wire_delay skew
    set clocks "[name_of [get_property $path startpoint_clock]]>[name_of [get_property $path endpoint_clock]]"
    set sram [lsort -unique [lsearch -all -inline -not [list [dict get $from sram] [dict get $to sram]] -]]
    set port [lsort -unique [lsearch -all -inline -not [list [dict get $from port] [dict get $to port]] -]]
    lappend rows [dict create slack [get_property $path slack] clocks $clocks from $from to $to depth $depth \
        buffers $buffers delay_cells $delay_cells cell_delay $cell_delay wire_delay $wire_delay skew $skew \
        sram [expr {[llength $sram] ? [join $sram ,] : "-"}] port [expr {[llength $port] ? [join $port ,] : "-"}] \
        ends [llength $paths]]
    if {[llength $rows] == $count} break
}

# table
set name paths_${mode}_$corner
set file [open $results/$name.tsv w]
puts $file [join {mode corner check rank slack_ps clocks start start_unit end end_unit depth buffers delay_cells
    cell_ps wire_ps skew_ps sram port bus_ends} \t]
set rank 0
foreach row $rows {
    incr rank
    puts $file [join [list $mode $corner $check $rank [format %.1f [dict get $row slack]] [dict get $row clocks] \
        [dict get $row from pin] [dict get $row from unit] [dict get $row to pin] [dict get $row to unit] \
        [dict get $row depth] [dict get $row buffers] [dict get $row delay_cells] \
        [format %.1f [dict get $row cell_delay]] [format %.1f [dict get $row wire_delay]] [dict get $row skew] \
        [dict get $row sram] [dict get $row port] [dict get $row ends]] \t]
}
close $file

# readable report
set file [open $results/$name.rpt w]
puts $file "Worst $check paths, mode $mode, corner [string toupper $corner]"
puts $file ""
puts $file "Layout $results/eco.odb, parasitics $spef, constraints $::env(SDC)."
puts $file "Worst slack [format %.1f [worst_slack -$delay]] ps over [dict size $ends] endpoints searched."
puts $file "One row for each endpoint bus, worst first, times in ps. Depth counts the cells between start and end,"
puts $file "of which buf are buffers or inverters and hold are delay cells. Cell and wire split the data path delay"
puts $file "from the launching clock pin (from the port at a port). Skew is the capture less the launch clock arrival."
puts $file "Ends counts the endpoints of the bus among the $pool worst."
puts $file ""
set format "%4s %8s %-9s %-34s %-38s %-34s %-40s %5s %3s %4s %7s %6s %6s %4s  %s"
puts $file [format $format rank slack clocks "start unit" start "end unit" end depth buf hold cell wire skew ends "sram or port"]
set rank 0
foreach row $rows {
    incr rank
    set via [lsearch -all -inline -not [list [dict get $row sram] [dict get $row port]] -]
    puts $file [format $format $rank [format %.1f [dict get $row slack]] [dict get $row clocks] \
        [dict get $row from unit] [dict get $row from local] [dict get $row to unit] [dict get $row to local] \
        [dict get $row depth] [dict get $row buffers] [dict get $row delay_cells] \
        [format %.1f [dict get $row cell_delay]] [format %.1f [dict get $row wire_delay]] [dict get $row skew] \
        [dict get $row ends] [expr {[llength $via] ? [join $via ,] : "-"}]]
}
puts $file ""
close $file

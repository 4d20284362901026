source [file join [file dirname [info script]] common.tcl]

read_db $results/eco.odb
set clock_tree_built 1
read_sdc -mode func $::env(SDC)
set corners {slow fast}
foreach corner $corners {
    read_spef -corner $corner $results/eco.spef
}

set clock_names {clk pclk}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
        error "clock $name is not in $::env(SDC)"
    }
    if {![get_property $clock is_propagated]} {
        error "clock $name is not propagated"
    }
}

proc clock_of {pin} {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] != 1} {
        error "[get_full_name $pin] is reached by [llength $names] clocks"
    }
    return [lindex $names 0]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# flops by clock
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
set sinks {}
foreach name $clock_names {
    foreach kind {flop gate sram} {
        dict set sinks $name,$kind {}
    }
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict lappend sinks $name,flop $pin
    }
    if {![llength [dict get $sinks $name,flop]]} {
        error "clock $name reaches no register"
    }
}

# sram clock pins and clock gates
# the timer lists neither clock gates nor the second clock of a two-port macro among its registers, so both
# are found by cell
set gate_masters {}
set srams {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set clock [clock_of $pin]
            if {$clock ni $clock_names} {
                error "SRAM clock pin [get_full_name $pin] is on clock $clock"
            }
            dict lappend sinks $clock,sram $pin
            lappend srams $iterm
            lappend sram_pins $pin
        }
        continue
    }
    set master_name [$master getName]
    if {![dict exists $gate_masters $master_name]} {
        set cell [get_cells -quiet [$inst getName]]
        dict set gate_masters $master_name [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
    }
    if {![dict get $gate_masters $master_name]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"]
    if {[llength $pin] != 1} {
        error "clock gate [$inst getName] has [llength $pin] clock inputs"
    }
    dict lappend sinks [clock_of $pin],gate $pin
}
if {![llength $srams]} {
    error "no SRAM clock pin in the layout"
}

# sram leaves
# a leaf must be a buffer or a macro clock gate whose output reaches the SRAM clock pin and nothing else
set shared_leaves {}
set leaf_of {}
foreach iterm $srams {
    set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set drivers {}
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
        } else {
            incr loads
        }
    }
    set leaf [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
    set own [expr {$leaf ne "" && ([get_property [get_cells $leaf] is_buffer] || [get_property [get_cells $leaf] is_clock_gate])}]
    if {!$own || $loads != 1} {
        lappend shared_leaves [list $label [$net getName] $leaf $loads]
    }
    dict set leaf_of $label [expr {$leaf eq "" ? "-" : $leaf}]
}

# registers on port paths
# found as the flow's port budget finds them, and measured from the mean of the flops alone
set port_owners {}
set ports [get_ports $budget_ports]
set paths [concat \
    [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]]
foreach path $paths {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell ne ""} {
            dict set port_owners [get_full_name $cell] 1
        }
    }
}

# arrivals by clock and corner
set figures {}
set rows {}
set sram_rows {}
set port_rows {}
foreach name $clock_names {
    set port_pins {}
    foreach pin [dict get $sinks $name,flop] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $port_owners $owner]} {
            dict set port_pins [get_full_name $pin] $owner
        }
    }
    if {![dict size $port_pins]} {
        error "clock $name has no register on a port path"
    }

    foreach corner $corners {
        set times {flop {} gate {} sram {}}
        foreach kind {flop gate sram} {
            foreach pin [dict get $sinks $name,$kind] {
                set time [clock_arrival $pin $corner]
                if {$time eq ""} {
                    error "no $name arrival at [get_full_name $pin] in corner $corner"
                }
                dict lappend times $kind [list $time [get_full_name $pin]]
            }
        }
        set prefix ${name}_${corner}

        set flops [lsort -real -index 0 [dict get $times flop]]
        set registers [lsort -real -index 0 [concat $flops [dict get $times gate]]]
        set low [lindex $registers 0]
        set high [lindex $registers end]
        set insertion [mean [lmap entry $registers {lindex $entry 0}]]
        set flop_mean [mean [lmap entry $flops {lindex $entry 0}]]
        dict set figures ${prefix}_register_pins [llength $registers]
        dict set figures ${prefix}_insertion_min_ps [format %.1f [lindex $low 0]]
        dict set figures ${prefix}_insertion_mean_ps [format %.1f $insertion]
        dict set figures ${prefix}_insertion_max_ps [format %.1f [lindex $high 0]]
        dict set figures ${prefix}_skew_ps [format %.1f [expr {[lindex $high 0] - [lindex $low 0]}]]
        lappend rows [list $name $corner [llength $flops] [llength [dict get $times gate]] $low $insertion $high \
            [lindex $flops 0 0] $flop_mean [lindex $flops end 0]]

        set sram_times [dict get $times sram]
        dict set figures ${prefix}_sram_pins [llength $sram_times]
        if {[llength $sram_times]} {
            set offsets [lsort -real [lmap entry $sram_times {expr {[lindex $entry 0] - $flop_mean}}]]
            dict set figures ${prefix}_sram_mean_ps [format %.1f [mean [lmap entry $sram_times {lindex $entry 0}]]]
            dict set figures ${prefix}_sram_offset_ps [format %.1f [expr {max(-[lindex $offsets 0], [lindex $offsets end])}]]
            foreach entry $sram_times {
                lassign $entry time label
                dict set sram_rows $label $corner [list $time [expr {$time - $flop_mean}]]
            }
        }

        set gaps {}
        foreach entry $flops {
            lassign $entry time label
            if {[dict exists $port_pins $label]} {
                lappend gaps [list [expr {$time - $flop_mean}] [dict get $port_pins $label]]
            }
        }
        set early [lindex $gaps 0]
        set late [lindex $gaps end]
        set gap [expr {max(-[lindex $early 0], [lindex $late 0])}]
        dict set figures ${prefix}_port_register_gap_ps [format %.1f $gap]
        lappend port_rows [list $name $corner [llength $gaps] $early $late $gap]
    }
}
dict set figures sram_shared_leaves [llength $shared_leaves]

# slew at the sram clock pins, the largest at either corner and the smallest
set slews {}
foreach pin $sram_pins {
    lappend slews [list [get_property $pin slew_max] [get_property $pin slew_min] [get_full_name $pin]]
}
set slew_high [lindex [lsort -real -index 0 $slews] end]
set slew_low [lindex [lsort -real -index 1 $slews] 0]
dict set figures sram_slew_max_ps [format %.1f [lindex $slew_high 0]]
dict set figures sram_slew_min_ps [format %.1f [lindex $slew_low 1]]

# scan enable in shift mode
# scan_en is held constant in both modes, so no mode times its transition. The shift mode times it here
# at the slow corner with the case analysis lifted, from the input delay that its constraints give the port.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [read_list $kit/lib_ss.list]
read_spef -corner shift_slow $results/eco.spef
set_mode shift
unset_case_analysis [get_ports scan_en]

# the database escapes the brackets in its names and the timer does not, so the backslashes are dropped.
# an unused spare flop has its scan enable on its cluster's tie cell and stays out of the count.
set enable_pins {}
set idle_spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SE] eq "NULL"} continue
    set enable_net [[$inst findITerm SE] getNet]
    if {[string match spare_* [$inst getName]] && $enable_net ne "NULL" && [string match spare_c*_lo [$enable_net getName]]} {
        incr idle_spares
        continue
    }
    set pin [string map {\\ {}} [$inst getName]]/SE
    if {[dict get $gate_masters [$master getName]]} {
        dict set enable_pins $pin gate
    } elseif {[$master findMTerm SI] ne "NULL"} {
        dict set enable_pins $pin flop
    }
}

set enable_rows {}
set other_ends 0
set port_arrival ""
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -scenes shift_slow \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $enable_pins $pin]} {
        incr other_ends
        continue
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    if {[dict exists $enable_rows $pin] && [lindex [dict get $enable_rows $pin] 2] <= $slack} continue
    dict set enable_rows $pin [list $arrival [expr {$arrival - $start}] $slack]
    set port_arrival $start
}

set shift_period [get_property [get_clocks clk] period]
set enable_summary {}
foreach kind {flop gate} {
    set pins [dict keys [dict filter $enable_pins value $kind]]
    set reached {}
    foreach pin $pins {
        if {[dict exists $enable_rows $pin]} {
            lappend reached [list $pin {*}[dict get $enable_rows $pin]]
        }
    }
    dict set figures scan_en_${kind}s [llength $pins]
    set latest [lindex [lsort -real -index 1 $reached] end]
    set worst [lindex [lsort -real -index 3 $reached] 0]
    lappend enable_summary [list $kind [llength $pins] [llength $reached] $latest $worst]
}
set reached [lmap {pin row} $enable_rows {list $pin {*}$row}]
dict set figures scan_en_pins [llength $reached]
dict set figures scan_en_idle_spares $idle_spares
if {[llength $reached]} {
    dict set figures scan_en_arrival_ps [format %.1f [lindex [lsort -real -index 1 $reached] end 1]]
    dict set figures scan_en_delay_ps [format %.1f [lindex [lsort -real -index 2 $reached] end 2]]
    dict set figures scan_en_slack_ps [format %.1f [lindex [lsort -real -index 3 $reached] 0 3]]
}

set file [open $results/clocks.figures w]
dict for {key value} $figures {
    puts $file "$key $value"
}
close $file

# readable report
set file [open $results/clocks.rpt w]
puts $file "Clock arrival on $results/eco.odb with $results/eco.spef, midway between early and late, in ps."
puts $file "Registers are the flops and clock gates, and offsets count from the mean of the flops."
puts $file ""
puts $file "Registers"
puts $file ""
puts $file [format "%-5s %-6s %6s %5s %7s %7s %7s %7s %9s %9s %9s" \
    clock corner flops gates min mean max skew flop_min flop_mean flop_max]
foreach row $rows {
    lassign $row name corner flops gates low insertion high flop_low flop_mean flop_high
    puts $file [format "%-5s %-6s %6d %5d %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f %9.1f" \
        $name $corner $flops $gates [lindex $low 0] $insertion [lindex $high 0] \
        [expr {[lindex $high 0] - [lindex $low 0]}] $flop_low $flop_mean $flop_high]
}
puts $file ""
foreach row $rows {
    lassign $row name corner flops gates low insertion high
    puts $file [format "%-5s %-6s earliest %7.1f %s" $name $corner {*}$low]
    puts $file [format "%-5s %-6s latest   %7.1f %s" $name $corner {*}$high]
}
puts $file ""
puts $file "Registers on port paths"
puts $file ""
puts $file [format "%-5s %-6s %9s %7s  %s" clock corner registers offset register]
foreach row $port_rows {
    lassign $row name corner count early late gap
    puts $file [format "%-5s %-6s %9d %7.1f  %s" $name $corner $count {*}$early]
    puts $file [format "%-5s %-6s %9s %7.1f  %s" $name $corner "" {*}$late]
}
puts $file ""
puts $file "SRAM clock pins"
puts $file ""
puts $file [format "%-46s %-22s %7s %7s %7s %7s" pin leaf slow offset fast offset]
foreach label [lsort [dict keys $sram_rows]] {
    puts $file [format "%-46s %-22s %7.1f %7.1f %7.1f %7.1f" $label [dict get $leaf_of $label] \
        {*}[dict get $sram_rows $label slow] {*}[dict get $sram_rows $label fast]]
}
puts $file ""
puts $file [format "SRAM clock pin slew: largest %.1f ps at %s, smallest %.1f ps at %s" \
    [lindex $slew_high 0] [lindex $slew_high 2] [lindex $slew_low 1] [lindex $slew_low 2]]
puts $file ""
puts $file "SRAM clock pins without a leaf of their own: [llength $shared_leaves]"
foreach entry $shared_leaves {
    lassign $entry label net leaf loads
    puts $file "    $label net $net driver [expr {$leaf eq "" ? "none" : $leaf}] loads $loads"
}
puts $file ""
puts $file "Scan enable in shift mode at the slow corner, case analysis lifted"
puts $file ""
puts $file "Arrivals count from the clk edge at its source and hold the input delay of the shift constraints, which"
puts $file "puts scan_en [expr {$port_arrival eq "" ? "nowhere" : "at [format %.1f $port_arrival] ps"}] at the port. Delay is from the port, slack against the [format %g $shift_period] ps shift period."
puts $file ""
puts $file [format "%-6s %6s %8s %8s %7s %8s  %s" kind pins reached latest delay slack "worst pin"]
foreach entry $enable_summary {
    lassign $entry kind pins count latest worst
    if {$count} {
        puts $file [format "%-6s %6d %8d %8.1f %7.1f %8.1f  %s" $kind $pins $count [lindex $latest 1] \
            [lindex $latest 2] [lindex $worst 3] [lindex $worst 0]]
    } else {
        puts $file [format "%-6s %6d %8d %8s %7s %8s  %s" $kind $pins $count - - - -]
    }
}
puts $file "Other endpoints that scan_en reaches: $other_ends"
puts $file ""
puts $file "Figures"
puts $file ""
dict for {key value} $figures {
    puts $file "$key $value"
}
close $file

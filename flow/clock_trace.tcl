if {![info exists ::env(CLOCK_TRACE)] || $::env(CLOCK_TRACE) eq ""} {
    error "CLOCK_TRACE names no report file"
}
set report_path $::env(CLOCK_TRACE)
set stage_path [file rootname $report_path].tsv
set clock_name clk

# database
# openroad links the design as it is read, and its set_dont_use needs a linked design, so the database is
# read ahead of the common settings. A DEF is read with the kit's LEF files.
set database [expr {[info exists ::env(TRACE_DB)] ? $::env(TRACE_DB) : "$::env(RESULTS)/eco.odb"}]
if {![file exists $database]} {
    error "no database $database"
}
if {[file extension $database] eq ".def"} {
    set file [open $::env(KIT_DIR)/lef.list]
    foreach lef [split [string trim [read $file]] "\n"] {
        read_lef $lef
    }
    close $file
    read_def $database
} else {
    read_db $database
}
source [file join [file dirname [info script]] common.tcl]

# constraints and parasitics
# the SPEF beside the database when there is one, else the clock tree stage's estimate
set clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(TRACE_SPEF)]} {
    set spef $::env(TRACE_SPEF)
    if {$spef ne "" && ![file exists $spef]} {
        error "no parasitics $spef"
    }
} else {
    set spef [file rootname $database].spef
}
if {$spef ne "" && [file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted parasitics of $spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "parasitics estimated from the placement"
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
    error "clock $clock_name is missing or not propagated"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# arrival midway between early and late, as the clock report takes it
# the command is handed over as a list, since openroad runs the body in a scope of its own
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin in corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# tree cells
# buffers, inverters and clock gates pass the clock on, and every other input on a clock net is a sink
set cell_kinds {}
proc tree_kind {iterm} {
    global cell_kinds
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set cell [get_cells [string map {\\ {}} [$inst getName]]]
        set kind ""
        set clock_pin ""
        if {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
            set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
            if {[llength $pin] != 1} {
                error "clock gate [get_full_name $cell] has [llength $pin] clock inputs"
            }
            set clock_pin [get_property $pin lib_pin_name]
        }
        dict set cell_kinds $name [list $kind $clock_pin]
    }
    lassign [dict get $cell_kinds $name] kind clock_pin
    if {$kind eq "gate" && [[$iterm getMTerm] getName] ne $clock_pin} {
        return ""
    }
    return $kind
}

# pin shapes by layer
set pin_layers {}
proc iterm_boxes {iterm} {
    global pin_layers
    set mterm [$iterm getMTerm]
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $pin_layers $key]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni $layers} {
                    lappend layers [$layer getName]
                }
            }
        }
        dict set pin_layers $key $layers
    }
    set box [$iterm getBBox]
    return [lmap layer [dict get $pin_layers $key] {list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

# routed wire as a graph
# a branch may leave a segment part way along, so each segment is split at every node that lies on it
set decoder [odb::dbWireDecoder]
proc wire_graph {wire} {
    global decoder
    $decoder begin $wire
    set junctions {}
    set segments {}
    set links {}
    set nodes {}
    set attached {}
    set previous ""
    set layer ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                set layer [[$decoder getLayer] getName]
                set previous ""
            } \
            $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set junction [$decoder getJunctionValue]
                set previous [expr {[dict exists $junctions $junction] ? [dict get $junctions $junction] : ""}]
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                set node [list $layer $x $y]
                dict set nodes $node 1
                if {$previous ne "" && $previous ne $node} {
                    lappend segments [list $previous $node]
                }
                dict set junctions [$decoder getJunctionId] $node
                set previous $node
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set layer [[$decoder getLayer] getName]
                lassign $previous - x y
                set node [list $layer $x $y]
                dict set nodes $node 1
                lappend links [list $previous $node 0]
                dict set junctions [$decoder getJunctionId] $node
                set previous $node
            } \
            $odb::dbWireDecoder_ITERM {
                dict lappend attached [sta_name [$decoder getITerm]] $previous
            }
    }

    set rows {}
    set columns {}
    foreach node [dict keys $nodes] {
        lassign $node layer x y
        dict lappend rows [list $layer $y] $x
        dict lappend columns [list $layer $x] $y
    }
    foreach segment $segments {
        lassign $segment from to
        lassign $from layer x1 y1
        lassign $to - x2 y2
        if {$y1 == $y2} {
            set line [lsort -integer -unique [dict get $rows [list $layer $y1]]]
            set low [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            set points [lmap x $line {expr {$x >= $low && $x <= $high ? [list $layer $x $y1] : [continue]}}]
        } elseif {$x1 == $x2} {
            set line [lsort -integer -unique [dict get $columns [list $layer $x1]]]
            set low [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            set points [lmap y $line {expr {$y >= $low && $y <= $high ? [list $layer $x1 $y] : [continue]}}]
        } else {
            set points [list $from $to]
        }
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            lassign $a - xa ya
            lassign $b - xb yb
            lappend links [list $a $b [expr {abs($xa - $xb) + abs($ya - $yb)}]]
        }
    }
    set adjacent {}
    foreach link $links {
        lassign $link a b length
        dict lappend adjacent $a $b $length
        dict lappend adjacent $b $a $length
    }
    return [list $adjacent $attached]
}

# wire nodes on a pin
proc pin_nodes {adjacent attached name boxes} {
    if {[dict exists $attached $name]} {
        return [dict get $attached $name]
    }
    set found {}
    foreach node [dict keys $adjacent] {
        lassign $node layer x y
        foreach box $boxes {
            lassign $box box_layer x1 y1 x2 y2
            if {$layer eq $box_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                lappend found $node
                break
            }
        }
    }
    return $found
}

# wire length to each load
set routed_loads 0
set estimated_loads 0
proc load_lengths {net} {
    global dbu routed_loads estimated_loads
    set driver ""
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set driver [list [$bterm getName] $boxes]
        lassign [$bterm getFirstPinLocation] found x y
        set driver_xy [list $x $y]
    }
    foreach iterm [$net getITerms] {
        set entry [list [sta_name $iterm] [iterm_boxes $iterm]]
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver $entry
            set driver_xy [list $x $y]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $entry [list $x $y]
        }
    }
    if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
    }

    set distance {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lassign [wire_graph $wire] adjacent attached
        set queue [pin_nodes $adjacent $attached {*}$driver]
        foreach node $queue {
            dict set distance $node 0
        }
        while {[llength $queue]} {
            set node [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            set here [dict get $distance $node]
            foreach {next length} [dict get $adjacent $node] {
                set total [expr {$here + $length}]
                if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
                    dict set distance $next $total
                    lappend queue $next
                }
            }
        }
    }

    set lengths {}
    foreach {load xy} $loads {
        set best ""
        if {[dict size $distance]} {
            foreach node [pin_nodes $adjacent $attached {*}$load] {
                if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < $best)} {
                    set best [dict get $distance $node]
                }
            }
        }
        if {$best ne ""} {
            incr routed_loads
        } else {
            lassign $xy x y
            lassign $driver_xy driver_x driver_y
            set best [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            incr estimated_loads
        }
        dict set lengths [lindex $load 0] [expr {$best / double($dbu)}]
    }
    return $lengths
}

# walk down from the clock port
set cells {}
set sinks {}
proc walk {net parent} {
    global cells sinks
    set lengths [load_lengths $net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set name [sta_name $iterm]
        set inst [$iterm getInst]
        set kind [tree_kind $iterm]
        if {$kind eq ""} {
            lappend sinks [list $name $parent [dict get $lengths $name] [[$inst getMaster] isBlock]]
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "clock tree cell [$inst getName] drives nothing"
        }
        set cell [string map {\\ {}} [$inst getName]]
        dict set cells $cell [dict create pin $name master [[$inst getMaster] getName] kind $kind \
            parent $parent wire [dict get $lengths $name]]
        dict set cells $cell fanout [walk [$output getNet] $cell]
    }
    return $loads
}

set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the port $clock_name"
}
set port_loads [walk [$port getNet] ""]

# every register of the clock must be found on the tree
# the macros are known by their LEF class, since the timer lists them among the registers
set macro_masters {}
foreach master_lib [[ord::get_db] getLibs] {
    foreach master [$master_lib getMasters] {
        if {[$master isBlock]} {
            dict set macro_masters [$master getName] 1
        }
    }
}
set flop_pins {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_masters [get_property $cell ref_name]] || [get_property $cell is_clock_gate]} continue
    dict set flop_pins [get_full_name $pin] 1
}
set reached 0
foreach sink $sinks {
    if {[dict exists $flop_pins [lindex $sink 0]]} {
        incr reached
    }
}
if {$reached != [dict size $flop_pins]} {
    error "the tree of $clock_name reaches $reached of its [dict size $flop_pins] registers"
}

# arrivals at tree cell inputs
foreach cell [dict keys $cells] {
    foreach corner {slow fast} {
        dict set cells $cell $corner [rise_arrival [dict get $cells $cell pin] $corner]
    }
}

# paths by sink group
# a gated path is split at its first clock gate, the levels above it counted from the port and those
# below it from the gate
set group_names {ungated gated macro_gated two_port other}
set group_titles {
    ungated "registers on ungated leaves"
    gated "registers behind a register clock gate"
    macro_gated "macro clock pins behind a macro clock gate"
    two_port "two-port macro clock pins"
    other "other clock inputs"
}
set group_labels {
    ungated "ungated registers"
    gated "gated registers"
    macro_gated "gated macro pins"
    two_port "two-port macro pins"
    other "other clock inputs"
}
set groups [dict create {*}[concat {*}[lmap group $group_names {list $group {}}]]]

proc path_to {leaf} {
    global cells
    set path {}
    for {set cell $leaf} {$cell ne ""} {set cell [dict get $cells $cell parent]} {
        set path [linsert $path 0 $cell]
    }
    return $path
}

proc column {value} {
    if {[string is integer -strict $value] || ![string is double -strict $value]} {
        return $value
    }
    return [format %.2f $value]
}

set stage_file [open $stage_path.partial w]
puts $stage_file [join {group sink part level cell master fanout wire_um delay_ss_ps delay_ff_ps arrival_ss_ps arrival_ff_ps} "\t"]
foreach sink $sinks {
    lassign $sink name leaf wire is_macro
    set path [path_to $leaf]
    if {![llength $path]} {
        error "$name hangs on the port $clock_name without a tree cell"
    }
    set gates [lsearch -all -exact [lmap cell $path {dict get $cells $cell kind}] gate]
    if {[dict exists $flop_pins $name]} {
        set group [expr {[llength $gates] ? "gated" : "ungated"}]
    } elseif {$is_macro} {
        set group [expr {[llength $gates] ? "macro_gated" : "two_port"}]
    } else {
        set group other
    }
    set arrival(slow) [rise_arrival $name slow]
    set arrival(fast) [rise_arrival $name fast]

    # stages of one sink
    set gate_index [expr {[llength $gates] ? [lindex $gates 0] : -1}]
    set first [lindex $path 0]
    set stages [list [list port 0 $clock_name port $port_loads [dict get $cells $first wire] \
        [dict get $cells $first slow] [dict get $cells $first fast] 0.0 0.0]]
    set index 0
    foreach cell $path {
        set next [lindex $path $index+1]
        if {$next eq ""} {
            set next_wire $wire
            set next_slow $arrival(slow)
            set next_fast $arrival(fast)
        } else {
            set next_wire [dict get $cells $next wire]
            set next_slow [dict get $cells $next slow]
            set next_fast [dict get $cells $next fast]
        }
        if {$gate_index < 0 || $index < $gate_index} {
            set part before
            set level [expr {$index + 1}]
        } elseif {$index == $gate_index} {
            set part gate
            set level 1
        } else {
            set part after
            set level [expr {$index - $gate_index}]
        }
        set slow [dict get $cells $cell slow]
        set fast [dict get $cells $cell fast]
        lappend stages [list $part $level $cell [dict get $cells $cell master] [dict get $cells $cell fanout] \
            $next_wire [expr {$next_slow - $slow}] [expr {$next_fast - $fast}] $slow $fast]
        incr index
    }
    foreach stage $stages {
        puts $stage_file [join [concat $group [list $name] [lmap value $stage {column $value}]] "\t"]
    }
    dict lappend groups $group [list $name $arrival(slow) $arrival(fast) $stages]
}
close $stage_file
if {![llength [dict get $groups ungated]]} {
    error "no ungated register on the tree of $clock_name"
}
file rename -force $stage_path.partial $stage_path

# trunk shared by every sink
set all_paths [lmap sink $sinks {path_to [lindex $sink 1]}]
set shortest [tcl::mathfunc::min {*}[lmap path $all_paths {llength $path}]]
set trunk {}
for {set index 0} {$index < $shortest} {incr index} {
    set cell [lindex $all_paths 0 $index]
    if {[llength [lsearch -all -not -exact -index $index $all_paths $cell]]} break
    lappend trunk $cell
}
set branch_inputs {}
foreach path $all_paths {
    if {[llength $path] > [llength $trunk]} {
        dict set branch_inputs [lindex $path [llength $trunk]] 1
    }
}
foreach corner {slow fast} {
    set trunk_end($corner) [mean [lmap cell [dict keys $branch_inputs] {dict get $cells $cell $corner}]]
}

# register means
foreach corner {slow fast} field {1 2} {
    set flop_mean($corner) [mean [lmap entry [concat [dict get $groups ungated] [dict get $groups gated]] {lindex $entry $field}]]
}

proc short_master {name} {
    return [regsub {_ASAP7_75t_} $name _]
}

proc count_part {stages part} {
    return [llength [lsearch -all -index 0 $stages $part]]
}

# level table rows
# masters and fanout count each cell once, wire and delay are means over the sinks
proc level_rows {entries} {
    set rows {}
    foreach entry $entries {
        foreach stage [lindex $entry 3] {
            lassign $stage part level cell master fanout wire slow fast
            dict lappend rows [list $part $level] [list $cell $master $fanout $wire $slow $fast]
        }
    }
    set order {port before gate after}
    set keys [lsort -command [list apply {{order a b} {
        set rank [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
        expr {$rank ? $rank : [lindex $a 1] - [lindex $b 1]}
    }} $order] [dict keys $rows]]
    set result {}
    foreach key $keys {
        set stages [dict get $rows $key]
        set masters {}
        set seen {}
        set fanouts {}
        foreach stage $stages {
            lassign $stage cell master fanout
            if {[dict exists $seen $cell]} continue
            dict set seen $cell 1
            dict incr masters [short_master $master]
            lappend fanouts $fanout
        }
        lappend result [list {*}$key [llength $stages] $masters [mean $fanouts] \
            [mean [lmap stage $stages {lindex $stage 3}]] [mean [lmap stage $stages {lindex $stage 4}]] \
            [mean [lmap stage $stages {lindex $stage 5}]]]
    }
    return $result
}

# figures by group
# a buffer below the trunk that drives one pin alone adds delay and reaches nothing new, so it counts as
# padding
set figures {}
foreach group $group_names {
    set entries [dict get $groups $group]
    if {![llength $entries]} continue
    set below {}
    set padding {}
    set padding_delay {}
    foreach entry $entries {
        set branch [lrange [lindex $entry 3] [expr {[llength $trunk] + 1}] end]
        lappend below [llength $branch]
        set count 0
        set delay 0.0
        foreach stage $branch {
            lassign $stage part level cell master fanout wire slow
            if {$part ne "gate" && $fanout == 1} {
                incr count
                set delay [expr {$delay + $slow}]
            }
        }
        lappend padding $count
        lappend padding_delay $delay
    }
    set stages [lmap entry $entries {lindex $entry 3}]
    dict set figures $group [dict create count [llength $entries] \
        slow [mean [lmap entry $entries {lindex $entry 1}]] fast [mean [lmap entry $entries {lindex $entry 2}]] \
        before [mean [lmap list $stages {count_part $list before}]] gate [mean [lmap list $stages {count_part $list gate}]] \
        after [mean [lmap list $stages {count_part $list after}]] below [mean $below] \
        padding [mean $padding] padding_delay [mean $padding_delay]]
}

# gated branches
set branches {}
foreach group {gated macro_gated} {
    foreach entry [dict get $groups $group] {
        set stages [lindex $entry 3]
        set index [lsearch -index 0 $stages gate]
        lassign [lindex $stages $index] part level gate master fanout wire gate_delay - input
        dict lappend branches $gate [list $group $master $index $input $gate_delay [expr {[llength $stages] - $index - 1}] \
            [expr {[lindex $entry 1] - $input}]]
    }
}
set gate_rows {}
dict for {gate entries} $branches {
    lassign [lindex $entries 0] group master level input gate_delay
    lappend gate_rows [list $gate $group [short_master $master] [llength $entries] $level $input $gate_delay \
        [mean [lmap entry $entries {lindex $entry 5}]] [mean [lmap entry $entries {lindex $entry 6}]]]
}
set gate_rows [lsort -real -decreasing -index 8 $gate_rows]

# report
set file [open $report_path w]
puts $file "Clock trace of $clock_name on $database with $parasitics."
puts $file ""
puts $file "Arrivals are midway between early and late, in ps from the clock edge at the driving cell that the"
puts $file "constraints put before the port. A stage runs from a cell's input to the next pin down, and its wire"
puts $file "from the cell's output to that pin, in um along the routed wire ($routed_loads loads) or else pin to pin"
puts $file "($estimated_loads loads). Offsets count from the mean of the [llength [dict get $groups ungated]] + [llength [dict get $groups gated]] registers."
puts $file "Every stage of every sink is listed in $stage_path."
puts $file ""
puts $file "Sinks"
puts $file ""
puts $file [format "%-44s %6s %7s %7s %7s %7s %7s %7s %7s %7s" group count "SS mean" min max offset "FF mean" min max offset]
foreach group $group_names {
    set entries [dict get $groups $group]
    if {![llength $entries]} continue
    set row [list [dict get $group_titles $group] [llength $entries]]
    foreach corner {slow fast} field {1 2} {
        set times [lsort -real [lmap entry $entries {lindex $entry $field}]]
        set average [mean $times]
        lappend row $average [lindex $times 0] [lindex $times end] [expr {$average - $flop_mean($corner)}]
    }
    puts $file [format "%-44s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" {*}$row]
}

puts $file ""
puts $file "Trunk"
puts $file ""
if {[llength $trunk]} {
    puts $file [format "%-5s %-26s %-20s %6s %8s %8s %8s" level cell master fanout wire_um "SS ps" "FF ps"]
    set level 0
    foreach cell $trunk {
        set next [lindex $trunk $level+1]
        incr level
        if {$next eq ""} {
            set wire [mean [lmap branch [dict keys $branch_inputs] {dict get $cells $branch wire}]]
            set delay_slow [expr {$trunk_end(slow) - [dict get $cells $cell slow]}]
            set delay_fast [expr {$trunk_end(fast) - [dict get $cells $cell fast]}]
        } else {
            set wire [dict get $cells $next wire]
            set delay_slow [expr {[dict get $cells $next slow] - [dict get $cells $cell slow]}]
            set delay_fast [expr {[dict get $cells $next fast] - [dict get $cells $cell fast]}]
        }
        puts $file [format "%-5d %-26s %-20s %6d %8.1f %8.1f %8.1f" $level $cell [short_master [dict get $cells $cell master]] \
            [dict get $cells $cell fanout] $wire $delay_slow $delay_fast]
    }
    set root [lindex $trunk 0]
    puts $file ""
    puts $file [format "The port reaches the root buffer at %.1f ps SS and %.1f ps FF. The trunk of %d levels ends at the inputs" \
        [dict get $cells $root slow] [dict get $cells $root fast] [llength $trunk]]
    puts $file [format "of its %d branches at %.1f ps SS and %.1f ps FF." [dict size $branch_inputs] $trunk_end(slow) $trunk_end(fast)]
} else {
    puts $file "The port drives [dict size $branch_inputs] cells, so the tree has no trunk that every sink shares."
}

foreach group $group_names {
    set entries [dict get $groups $group]
    if {![llength $entries]} continue
    set figure [dict get $figures $group]
    puts $file ""
    puts $file "Levels of the [dict get $group_titles $group] ([llength $entries] sinks)"
    puts $file ""
    if {[dict get $figure gate] > 0} {
        puts $file [format "Mean levels: %.2f before the gate, %.2f gate, %.2f after it." \
            [dict get $figure before] [dict get $figure gate] [dict get $figure after]]
    } else {
        puts $file [format "Mean levels: %.2f." [dict get $figure before]]
    }
    puts $file [format "Below the trunk: %.2f levels and %.1f ps at SS, of which %.2f buffers drive one pin alone (%.1f ps)." \
        [dict get $figure below] [expr {[dict get $figure slow] - $trunk_end(slow)}] \
        [dict get $figure padding] [dict get $figure padding_delay]]
    puts $file ""
    puts $file [format "%-6s %5s %6s %6s %8s %8s %8s  %s" part level sinks fanout wire_um "SS ps" "FF ps" "cells by master"]
    foreach row [level_rows $entries] {
        lassign $row part level count masters fanout wire slow fast
        if {$part eq "port"} {
            set names "port $clock_name"
        } else {
            set names [join [lmap {master number} $masters {format "%s %d" $master $number}] ", "]
        }
        puts $file [format "%-6s %5d %6d %6.1f %8.1f %8.1f %8.1f  %s" $part $level $count $fanout $wire $slow $fast $names]
    }
}

if {[llength $gate_rows]} {
    puts $file ""
    puts $file "Gated branches, slowest first"
    puts $file ""
    puts $file "Level counts the gate from the port, input is its clock input's arrival, and branch the time from there"
    puts $file "to the gate's sinks, all at SS."
    puts $file ""
    puts $file [format "%-44s %-11s %-14s %5s %5s %7s %6s %6s %7s" gate group master sinks level input gate after branch]
    foreach row $gate_rows {
        lassign $row gate group master count level input gate_delay after branch
        puts $file [format "%-44s %-11s %-14s %5d %5d %7.1f %6.1f %6.2f %7.1f" $gate $group $master $count $level $input \
            $gate_delay $after $branch]
    }
}

# summary
set lines {}
set base [dict get $figures ungated]
set base_levels [dict get $base before]
set port_delay [mean [lmap entry [dict get $groups ungated] {lindex $entry 3 0 6}]]
lappend lines [format "ungated registers: %d at %.1f ps SS and %.1f ps FF through %.2f levels, %.1f ps a level at SS after the port; buffers that drive one pin alone add %.1f ps" \
    [dict get $base count] [dict get $base slow] [dict get $base fast] $base_levels \
    [expr {([dict get $base slow] - $port_delay) / $base_levels}] \
    [dict get $base padding_delay]]
foreach group {gated macro_gated two_port other} {
    if {![dict exists $figures $group]} continue
    set figure [dict get $figures $group]
    set levels [expr {[dict get $figure before] + [dict get $figure gate] + [dict get $figure after]}]
    lappend lines [format "%s: %d at %+.1f ps SS and %+.1f ps FF from the ungated registers, %.2f levels (%+.2f)" \
        [dict get $group_labels $group] [dict get $figure count] [expr {[dict get $figure slow] - [dict get $base slow]}] \
        [expr {[dict get $figure fast] - [dict get $base fast]}] $levels [expr {$levels - $base_levels}]]
}
if {[llength $gate_rows]} {
    lassign [lindex $gate_rows 0] gate group master count level input gate_delay after branch
    lappend lines [format "slowest gated branch: %s (%s, %d sinks) takes %.1f ps from its clock input, the gate %.1f ps and %.2f levels after it" \
        $gate $master $count $branch $gate_delay $after]
    lappend lines [format "that gate sits at level %d with its clock input at %.1f ps SS, and the ungated registers arrive %.1f ps later, %.2f levels further down" \
        $level $input [expr {[dict get $base slow] - $input}] [expr {$base_levels - $level + 1}]]
    set register_gates [lmap row $gate_rows {expr {[lindex $row 1] eq "gated" ? $row : [continue]}}]
    if {[llength $register_gates]} {
        set gate_level [mean [lmap row $register_gates {lindex $row 4}]]
        set gate_input [mean [lmap row $register_gates {lindex $row 5}]]
        lappend lines [format "register gates: at level %.2f with the clock input at %.1f ps SS on average, and below that point the ungated registers take %.1f ps in %.2f levels against %.1f ps for a gate and its levels" \
            $gate_level $gate_input [expr {[dict get $base slow] - $gate_input}] [expr {$base_levels - $gate_level + 1}] \
            [mean [lmap row $register_gates {lindex $row 8}]]]
    }
}
puts $file ""
puts $file "Summary"
puts $file ""
foreach line $lines {
    puts $file $line
}
close $file

puts "clock_trace: $clock_name on [file tail $database], [llength $sinks] sinks, trunk of [llength $trunk] levels to [format %.1f $trunk_end(slow)] ps SS"
foreach line $lines {
    puts "clock_trace: $line"
}

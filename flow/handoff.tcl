set top mahaleb_ccd
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
set out $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set_thread_count $::env(THREADS)

proc read_list {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

# timing views of one corner
# each run loads one corner's Liberty alone, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top
if {$corner ne ""} {
    foreach library [read_list $kit/lib_$corner.list] {
        read_liberty $library
    }
    read_db $::env(ECO_DB)

    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${top}_$corner.spef
    read_spef $out/${top}_$corner.spef

    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
    exit
}

# corner-independent views
# both sign-off corners, as in the flow, so that the port budgets refer to the same registers
define_corners slow fast
foreach library [read_list $kit/lib_ss.list] {
    read_liberty -corner slow $library
}
foreach library [read_list $kit/lib_ff.list] {
    read_liberty -corner fast $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract
# supply pins on M9 are the only way into the grid, so an abstract without them is refused
write_abstract_lef $out/$top.lef
set file [open $out/$top.lef]
set abstract [read $file]
close $file
foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n\[^\n\]*\n    USE (POWER|GROUND) ;\n    PORT\n      LAYER M9 ;" $abstract]} {
        error "handoff: $top.lef has no $supply pin on M9"
    }
}

# netlist without fill
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $out/$top.v

# constraints of both modes
set work $::env(HANDOFF_WORK)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/views.spef
read_spef $work/views.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [read_list $kit/lib_ss.list]
define_scene shift_fast -mode shift -liberty [read_list $kit/lib_ff.list]

# the writer names the slow library in set_driving_cell, which a run at another corner lacks, so the
# name is dropped and the cell is found in whatever library is loaded
foreach mode {func shift} {
    set path $out/${top}_$mode.sdc
    write_sdc -mode $mode $path
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# pin order
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index ""
    regexp {\[([0-9]+)\]$} $name -> index
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes $box
        }
    }
    if {[llength $shapes] != 1} {
        error "handoff: $name has [llength $shapes] pin shapes"
    }
    set box [lindex $shapes 0]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set order 0
        set along [$box yMin]
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set order 1
        set along [$box xMin]
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set order 2
        set along [$box yMin]
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set order 3
        set along [$box xMin]
    } else {
        error "handoff: $name lies on no edge of the die"
    }
    set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $order $along $name $direction $index $edge [[$box getTechLayer] getName] $x $y]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set file [open $out/${top}_pins.csv w]
puts $file "pin,direction,bus_index,edge,layer,x_um,y_um"
foreach row $rows {
    puts $file [join [lrange $row 2 end] ,]
}
close $file
puts "handoff: [llength $rows] signal pins"

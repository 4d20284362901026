source [file join [file dirname [info script]] common.tcl]

# the latest arrival of every base net that feeds the patch, at SS in the functional mode on the routed
# release 1.3 layout, so that the patch's synthesis puts late nets such as the core reset near its outputs
read_db $::env(BASE_ODB)
read_modes
source $platform/setRC.tcl
read_spef $::env(BASE_SPEF)
set block [ord::get_db_block]

proc driver_object {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_arrivals: no net $name"
    }
    foreach bterm [$net getBTerms] {
        return [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    error "eco_arrivals: net $name has no driver"
}

# the late arrival against clk, or nothing where only pclk or no clock reaches the net
proc late_arrival {object} {
    with_output_to_variable text {report_arrival -scene slow -digits 1 $object}
    set late ""
    foreach line [split $text "\n"] {
        if {![regexp {^\(clk [\^v]\)} $line]} continue
        foreach {- value} [regexp -all -inline {:([-0-9.]+)} $line] {
            if {$late eq "" || $value > $late} {
                set late $value
            }
        }
    }
    return $late
}

set out [open $::env(ARRIVALS) w]
puts $out "port\tnet\tarrival_ps"
set count 0
foreach line [lrange [read_list $::env(TAPS)] 1 end] {
    lassign [split $line "\t"] port name
    set late [late_arrival [driver_object $name]]
    puts $out "$port\t$name\t[expr {$late eq "" ? "-" : $late}]"
    incr count
}
close $out
puts "eco_arrivals: $count base nets"

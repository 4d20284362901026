source [file join [file dirname [info script]] common.tcl]

# a planted net on a scratch copy of the routed database: one x8 spare drives six spare inputs, and takes
# its own input from the output of the design flop nearest it, so that the net carries a timed transition
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

set driver [$block findInst $::env(DRIVER)]
if {$driver eq "NULL"} {
    error "drive_test: no instance $::env(DRIVER)"
}
lassign [$driver getLocation] driver_x driver_y

# the nearest flop of the design (not a spare), and its output net
set best {}
set best_distance inf
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
    }
}
if {$best eq {}} {
    error "drive_test: no design flop with a connected QN"
}
set source_net [[$best findITerm QN] getNet]

set changed [list [$source_net getName]]
# the spares and their tie nets are dont_touch in the database; the scratch copy lifts that for the cells and
# nets it rewires
proc take {iterm} {
    global changed
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend changed [$old getName]
        $iterm disconnect
    }
}

set input [$driver findITerm A]
take $input
$input connect $source_net
set net [odb::dbNet_create $block drive_test_net]
lappend changed drive_test_net
set output [$driver findITerm Y]
take $output
$output connect $net
foreach load [split $::env(LOADS) ,] {
    lassign [split $load :] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "drive_test: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    take $iterm
    $iterm connect $net
}
set changed [lsort -unique $changed]
set file [open $::env(CHANGED_NETS) w]
puts $file [join $changed "\n"]
close $file
puts "drive_test: $::env(DRIVER) drives [llength [split $::env(LOADS) ,]] loads from [$best getName] QN, [expr {$best_distance / 1000.0}] um away; [llength $changed] nets changed"
write_def $::env(OUT_DEF)

source [file join [file dirname [info script]] common.tcl]

foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap_up {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# cell and macro area
# flops count at the size of their scan twins, which replace them right after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
set row_height 0.27
set site_width 0.054
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
source $platform/openRoad/make_tracks.tcl

# keep-out
# the corner is widened to the site and row grid, never narrowed. Its lower edge sits a rail and its
# spacing above a row boundary, or the grid cuts the rail on that boundary short along the keep-out.
set rail_clearance 0.036
set keepout_llx [snap_down [expr {$die_width * (1 - $keepout_width_share)}] $site_width $core_llx]
set keepout_lly [expr {[snap_down [expr {$die_height * (1 - $keepout_height_share) - $rail_clearance}] $row_height $core_lly] + $rail_clearance}]

foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y + [um $row_height] <= [um $keepout_lly]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([um $keepout_llx] - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
}

odb::dbBlockage_create $block [um $keepout_llx] [um $keepout_lly] [um $die_width] [um $die_height]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [um $keepout_llx] [um $keepout_lly] [um $die_width] [um $die_height]
}

set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - ($core_urx - $keepout_llx) * ($core_ury - $keepout_lly)}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]

# macro sizes
set ram [$db findMaster fakeram7_128x64]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]

# macros stand on the site grid in x, and in y on 2.16 um, where the row grid meets the M4 tracks of
# their pins
set macro_y_grid 2.16
set macro_x_grid $site_width
set halo_gap [snap_up $macro_halo $macro_y_grid]
set pair_gap 0.144

proc find_macros {master_name path_pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $path_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_macro_at {inst x y orient {y_grid {}}} {
    global macro_x_grid macro_y_grid core_llx placed
    if {$y_grid eq {}} {
        set y_grid $macro_y_grid
    }
    $inst setOrient $orient
    $inst setLocation [um [snap_up $x $macro_x_grid $core_llx]] [um [snap_up $y $y_grid]]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# a column from y upwards: the two macros of a bank pair one M4 pitch apart, pairs apart by one halo
# the upper macro's lowest pin lies 48 nm above its edge, against 72 nm of wide-metal spacing to the
# lower macro's obstruction, so abutted pairs leave that pin unreachable. One pitch keeps the pins on
# their tracks.
proc place_column {groups x y orient} {
    global halo_gap macro_y_grid pair_gap dbu
    foreach group $groups {
        set y [snap_up $y $macro_y_grid]
        foreach inst $group {
            place_macro_at $inst $x $y $orient $pair_gap
            set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $pair_gap}]
        }
        set y [snap_up [expr {$y - $pair_gap + $halo_gap}] $macro_y_grid]
    }
    return $y
}

proc bank_pairs {insts} {
    set pairs {}
    foreach {lower upper} $insts {
        lappend pairs [list $lower $upper]
    }
    return $pairs
}

# line store columns from x rightwards in facing pairs: west column flipped so that its pins face east
proc place_line_store {columns x y} {
    global regfile_width pin_channel halo_gap
    set top $y
    set facing 0
    foreach column $columns {
        set orient [expr {$facing ? "R0" : "MY"}]
        set top [expr {max($top, [place_column $column $x $y $orient])}]
        if {$facing} {
            set x [expr {$x + $regfile_width + $halo_gap}]
        } else {
            set x [expr {$x + $regfile_width + $pin_channel}]
        }
        set facing [expr {!$facing}]
    }
    return $top
}

set placed {}
set new_pass [find_macros fakeram7_128x64 {^u_tb_new[./]}]
set reference [find_macros fakeram7_128x64 {^u_tb_ref[./]}]
set chip_store [find_macros fakeram7_128x64 {^u_correlator[./]u_chip_store[./]}]
set warp_grid [find_macros fakeram7_128x64 {^u_warp_grid[./]}]
set line_store [find_macros fakeregfile_128x64 {^u_coherence[./]}]
if {[llength $new_pass] != 16 || [llength $reference] != 16} {
    error "floorplan: tile buffers hold [llength $new_pass] and [llength $reference] macros, not 16 each"
}
if {[llength $chip_store] != 2 || [llength $warp_grid] != 2} {
    error "floorplan: chip store and warp grid hold [llength $chip_store] and [llength $warp_grid] macros, not 2 each"
}
if {[llength $line_store] != 9} {
    error "floorplan: the line store holds [llength $line_store] macros, not 9"
}

# column height
# four-high columns hold two bank pairs. Where the two buffers do not fit above each other with a band of
# rows between them, the columns are three high: a pair and one half of a pair split across the channel.
set pair_height [expr {2 * $ram_height + $pair_gap}]
set four_high [expr {[snap_up [expr {$pair_height + $halo_gap}] $macro_y_grid] + $pair_height}]
if {2 * $four_high + 2 * $macro_halo + $buffer_gap <= $core_ury - $core_lly} {
    set columns_high 4
    set column_height $four_high
} else {
    set columns_high 3
    set column_height [expr {[snap_up [expr {$pair_height + $halo_gap}] $macro_y_grid] + $ram_height}]
}
puts "floorplan: tile buffer columns are $columns_high macros high ($column_height um)"

# tile buffers
# new pass in the north half, reference in the south half, each copy in its own column pair. Three-high
# columns take nine pairs a half, so the chip store joins the new pass and the warp grid the reference.
set buffer_west [expr {$core_llx + $west_band}]
set reference_y [snap_up $core_lly $macro_y_grid]
set new_pass_y [snap_down [expr {$core_ury - $column_height}] $macro_y_grid]
set halves [list [bank_pairs $new_pass] $new_pass_y [bank_pairs $reference] $reference_y]
if {$columns_high == 3} {
    set halves [list [concat [bank_pairs $new_pass] [list $chip_store]] $new_pass_y [concat [bank_pairs $reference] [list $warp_grid]] $reference_y]
}
foreach {pairs y} $halves {
    set x $buffer_west
    while {[llength $pairs]} {
        set right_x [expr {$x + $ram_width + $pin_channel}]
        if {$columns_high == 4} {
            place_column [lrange $pairs 0 1] $x $y MY
            place_column [lrange $pairs 2 3] $right_x $y R0
            set pairs [lrange $pairs 4 end]
        } else {
            lassign [lindex $pairs 2] split_lower split_upper
            place_column [list [lindex $pairs 0] [list $split_lower]] $x $y MY
            place_column [list [lindex $pairs 1] [list $split_upper]] $right_x $y R0
            set pairs [lrange $pairs 3 end]
        }
        set x [expr {$right_x + $ram_width + $halo_gap}]
    }
    set buffer_east [expr {$x - $halo_gap}]
}
set centre_x [expr {$buffer_east + $pin_channel}]

if {$columns_high == 4} {
    # line store in two-high facing columns from the south edge east of the buffers, chip store and warp
    # grid as a facing pair of columns above it at mid height
    set columns {}
    foreach {lower upper} $line_store {
        lappend columns [expr {$upper eq "" ? [list [list $lower]] : [list [list $lower] [list $upper]]}]
    }
    set line_store_top [place_line_store $columns $centre_x $reference_y]
    set centre_y [snap_down [expr {($core_lly + $core_ury) / 2 - $ram_height}] $macro_y_grid]
    set centre_y [expr {max($centre_y, $line_store_top)}]
    place_column [list $chip_store] $centre_x $centre_y MY
    place_column [list $warp_grid] [expr {$centre_x + $ram_width + $pin_channel}] $centre_y R0
} else {
    # line store in one row of facing macros between the two buffers
    set columns [lmap inst $line_store {list [list $inst]}]
    set line_store_y [snap_up [expr {$reference_y + $column_height + $halo_gap}] $macro_y_grid]
    set line_store_top [place_line_store $columns $buffer_west $line_store_y]
    if {$line_store_top > $new_pass_y} {
        error "floorplan: the line store does not fit between the tile buffers"
    }
}

# every macro placed, inside the core, off the keep-out
set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend all_macros $inst
    }
}
if {[llength $placed] != [llength $all_macros]} {
    error "floorplan: [llength $placed] of [llength $all_macros] macros placed"
}
foreach inst $placed {
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu)}]
    set lly [expr {[$box yMin] / double($dbu)}]
    set urx [expr {[$box xMax] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {$urx + $macro_halo > $keepout_llx && $ury + $macro_halo > $keepout_lly} {
        error "floorplan: [$inst getName] reaches into the keep-out"
    }
}

# macro halos
# one hard blockage per bank pair or single macro, so that only the pin channels hold cells
foreach inst $placed {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]
}

# pins
# new pass on the north half of the west edge, reference on the south half, coherence on the east edge
# below the keep-out, the rest on the south edge with the clocks and resets in its middle. The SoC has
# placed the block, so every pin keeps the place that release 1.0 gave it, from the pin order of its
# hand-off; the pin placer orders pins by their connections and moved 436 of 481 on the release 1.2 netlist.
set pin_long 0.084
set pin_short 0.024
set pin_count 0
foreach line [read_list [file join [file dirname [info script]] pin_order.csv]] {
    if {[string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name direction index edge layer x y
    if {$layer eq $pin_layer_horizontal} {
        set size [list $pin_long $pin_short]
    } else {
        set size [list $pin_short $pin_long]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr pin_count
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$pin_count != $signal_pins} {
    error "the pin order places $pin_count pins, the netlist has $signal_pins"
}
puts "floorplan: $pin_count pins placed from the pin order"

write_stage floorplan

set report [open $results/floorplan.rpt w]
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_um [format %.3f $core_llx] [format %.3f $core_lly] [format %.3f $core_urx] [format %.3f $core_ury]"
puts $report "keepout_um [format %.3f $keepout_llx] [format %.3f $keepout_lly] [format %.3f $die_width] [format %.3f $die_height]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "free_area_um2 [format %.1f $free_area]"
puts $report "utilization_pct [format %.2f $start_utilization]"
puts $report "buffer_columns_high $columns_high"
close $report
puts "floorplan: [format %.3f $die_width] by [format %.3f $die_height] um, utilization [format %.2f $start_utilization] %"

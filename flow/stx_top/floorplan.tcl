# ==========================================================================
# floorplan.tcl: top outline, tiles, macros, channels and pins
# ==========================================================================

set_thread_count 4
set build $::env(TOP_BUILD)

read_db $build/1_synth.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a length to a multiple of step (mode round, floor or ceil).
proc snap {value step {mode round}} {
    return [expr {[tcl::mathfunc::$mode [expr {double($value) / $step}]] * $step}]
}

# Split the rows that cross a box so that none is left inside it.
proc cut_rows_in {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set box [list [expr {round($x_low * [$block getDbUnitsPerMicron])}] \
        [expr {round($y_low * [$block getDbUnitsPerMicron])}] \
        [expr {round($x_high * [$block getDbUnitsPerMicron])}] \
        [expr {round($y_high * [$block getDbUnitsPerMicron])}]]
    lassign $box left bottom right top
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMax] <= $bottom || [$area yMin] >= $top ||
            [$area xMax] <= $left || [$area xMin] >= $right} {
            continue
        }
        set site   [$row getSite]
        set step   [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set x0     [$area xMin]
        set y0     [$area yMin]
        set x1     [$area xMax]
        odb::dbRow_destroy $row
        set sites [expr {($left - $x0) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $sites $step
        }
        set start [expr {$x0 + (($right - $x0 + $step - 1) / $step) * $step}]
        set sites [expr {($x1 - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y0 $orient HORIZONTAL $sites $step
        }
    }
}

# The instance of a given master whose name starts with a given prefix.
proc find_instance {master_name prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "$prefix*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $prefix, found [llength $found]"
    }
    return [lindex $found 0]
}

# True when the signal pins of a master lie on its west edge.
proc pins_west {master} {
    set west 0
    set east 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                if {2 * [$box xMin] < [$master getWidth]} {
                    incr west
                } else {
                    incr east
                }
            }
        }
    }
    return [expr {$west > $east}]
}

# Place a macro with its lower-left corner at (x, y) and fix it.
proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ==========================================================================
# Outline
# ==========================================================================

set tile_master [$db findMaster stx_tile]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# The top's M8 and M9 mesh repeats every 12.96 um, a multiple of the
# tile's M6 strap pitch. The tiles stand on multiples of the mesh pitch,
# so that its VDD straps lie over the same strap of every copy, and the
# channels of at most 12 um follow from it.
set strap_ys {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend strap_ys [um [$box yMin]]
        }
    }
}
set strap_ys    [lsort -real $strap_ys]
set strap_pitch [expr {[lindex $strap_ys 1] - [lindex $strap_ys 0]}]
set mesh_pitch  12.96
if {abs($mesh_pitch / $strap_pitch - round($mesh_pitch / $strap_pitch)) > 1e-6} {
    error "the mesh pitch $mesh_pitch um is no multiple of the tile strap pitch $strap_pitch um"
}
set channel_max 12.0
set tile_pitch  [snap $tile_height $mesh_pitch ceil]
if {$tile_pitch - $tile_height > $channel_max} {
    error "no multiple of the mesh pitch $mesh_pitch um leaves a channel of at most $channel_max um"
}
set channel     [expr {$tile_pitch - $tile_height}]

# Four tiles a column and a margin set the height, and the long south
# edge is 1.25 times that. The margin keeps the outer rails inside the die
# and is a period of M4, M6 and M8 (0.96 um), on which tiles and macros
# stand so that their edge pins keep to the top's tracks.
set y_grid      0.96
set margin      $y_grid
set die_height  [expr {3 * $tile_pitch + $tile_height + 2 * $margin}]
set die_width   [snap [expr {1.25 * $die_height}] 0.432]
set spine_west  [expr {$margin + $tile_width}]
set spine_east  [expr {$die_width - $margin - $tile_width}]
set centre      [snap [expr {$die_width / 2.0}] 0.048]

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel [expr {$spine_east - $spine_west}]]

# The core holds whole rows and sites from just inside the die edge, and
# must hold the tiles too: macros may not stand outside it.
set site       [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_x0    [snap $margin $site_width floor]
set core_y0    [snap $margin $row_height floor]
set core_x1    [expr {$core_x0 + [snap [expr {$die_width - $margin - $core_x0}] $site_width ceil]}]
set core_y1    [expr {$core_y0 + [snap [expr {$die_height - $margin - $core_y0}] $row_height ceil]}]
if {$core_x1 > $die_width || $core_y1 > $die_height} {
    error "the core does not fit in the die"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ==========================================================================
# Tiles
# ==========================================================================

# Tile k of the west column and tile k+4 of the east column stand in row k,
# counted from the north edge. Each turns its pin edge to the spine.
if {[pins_west $tile_master]} {
    set west_orient MY
    set east_orient R0
} else {
    set west_orient R0
    set east_orient MY
}

for {set row 0} {$row < 4} {incr row} {
    set y [expr {$margin + (3 - $row) * $tile_pitch}]
    put [$block findInst u_tile$row]              $margin     $y $west_orient
    put [$block findInst u_tile[expr {$row + 4}]] $spine_east $y $east_orient
}

# ==========================================================================
# Macros
# ==========================================================================

# ---- backtrack tables
# The two tables face each other across the backtracker and writer at the
# north end of the spine.
set bt_master  [$db findMaster fakeram_256x128]
set bt_width   [um [$bt_master getWidth]]
set bt_height  [um [$bt_master getHeight]]
set bt_channel 28.8
set bt_y       [snap [expr {$die_height - $margin - 1.0 - $bt_height}] $y_grid floor]
put [find_instance fakeram_256x128 u_sram_bt0] [expr {$centre - $bt_channel / 2 - $bt_width}] $bt_y MY
put [find_instance fakeram_256x128 u_sram_bt1] [expr {$centre + $bt_channel / 2}]             $bt_y R0

# ---- prefix tables
# Back to back on the centre line, pin edges outward: macros 0 to 2 face
# the west half hub and tiles 0 to 3, macros 3 to 5 the east ones. Macro 0
# and 3 are the northern ones, beside tiles 0 and 4.
set prefix_master [$db findMaster fakeram7_64x256]
set prefix_width  [um [$prefix_master getWidth]]
set prefix_height [um [$prefix_master getHeight]]
set prefix_gap    1.92
set bt_gap        5.76
set prefix_top    [expr {$bt_y - $bt_gap}]
for {set index 0} {$index < 3} {incr index} {
    set y [snap [expr {$prefix_top - ($index + 1) * $prefix_height - $index * $prefix_gap}] $y_grid floor]
    put [find_instance fakeram7_64x256 u_sram_prefix$index] \
        [expr {$centre - $prefix_gap / 2 - $prefix_width}] $y R0
    put [find_instance fakeram7_64x256 u_sram_prefix[expr {$index + 3}]] \
        [expr {$centre + $prefix_gap / 2}] $y MY
}
set prefix_bottom $y

# ---- ground table and queue
# Both stand upright in the south band beside the feeder and the queue,
# the ground table west of the centre facing east and the queue register
# file east of it facing west, clear of the pins along the south edge.
set ground_master [$db findMaster fakeram7_256x32]
set queue_master  [$db findMaster fakeregfile_64x64]
set south_y       [snap [expr {$prefix_bottom / 2.0}] $y_grid floor]
set south_offset  38.4
put [find_instance fakeram7_256x32 u_sram_ground] \
    [expr {$centre - $south_offset - [um [$ground_master getWidth]]}] \
    [snap [expr {$south_y - [um [$ground_master getHeight]] / 2.0}] $y_grid floor] MY
put [find_instance fakeregfile_64x64 u_sram_queue] \
    [expr {$centre + $south_offset}] \
    [snap [expr {$south_y - [um [$queue_master getHeight]] / 2.0}] $y_grid floor] R0

# ==========================================================================
# Halos, channels and rows
# ==========================================================================

# SRAM halos leave room for the hold buffers in front of the pins.
set sram_halo 2.16
set tile_halo 1.08
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] eq "stx_tile"} {
        set halo $tile_halo
    } else {
        set halo $sram_halo
    }
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
}

# The channels between tiles carry wires only: they are blocked and lose
# their rows, so that they get neither cells nor taps.
for {set row 0} {$row < 3} {incr row} {
    set y_low  [expr {$margin + (3 - $row) * $tile_pitch - $channel}]
    set y_high [expr {$margin + (3 - $row) * $tile_pitch}]
    foreach {x_low x_high} [list $margin $spine_west $spine_east [expr {$die_width - $margin}]] {
        create_blockage -region [list $x_low $y_low $x_high $y_high]
        cut_rows_in $x_low $y_low $x_high $y_high
    }
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

# ==========================================================================
# Pins
# ==========================================================================

# Every signal port sits on the south edge in the order of pin_order.txt,
# west to east, on M5 tracks at an even pitch centred on the spine.
set pin_file [open flow/pin_order.txt]
set order {}
foreach line [split [read $pin_file] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name ne ""} {
        lappend order $name
    }
}
close $pin_file

set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [$term getName]
    }
}
if {[lsort $order] ne [lsort $ports] || [llength [lsort -unique $order]] != [llength $order]} {
    error "flow/pin_order.txt does not list each of the [llength $ports] ports once"
}

set pin_layer  [[$db getTech] findLayer M5]
set pin_grid   [$block findTrackGrid $pin_layer]
set track      [um [expr {[lindex [$pin_grid getGridX] 1] - [lindex [$pin_grid getGridX] 0]}]]
set track_base [um [lindex [$pin_grid getGridX] 0]]
set pin_keepout 4.32
set spine_pins [expr {$spine_east - $spine_west - 2 * $pin_keepout}]
set pin_pitch  [expr {floor($spine_pins / [llength $order] / $track) * $track}]
set pin_start  [expr {$track_base + round(($centre - ([llength $order] - 1) * $pin_pitch / 2.0 - $track_base) / $track) * $track}]
set pin_width  [um [$pin_layer getWidth]]

puts [format "%d pins on M5 at %.3f um from x = %.3f um" [llength $order] $pin_pitch $pin_start]
set index 0
foreach name $order {
    place_pin -pin_name $name -layer M5 \
        -location [list [expr {$pin_start + $index * $pin_pitch}] 0.12] \
        -pin_size [list $pin_width 0.24] \
        -force_to_die_boundary
    incr index
}

# ==========================================================================
# Buffers
# ==========================================================================

# Synthesis buffers go, so that repair after placement sizes the nets anew.
remove_buffers

write_db $build/2_floorplan.odb

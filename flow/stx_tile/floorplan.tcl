# ==========================================================================
# floorplan.tcl: tile outline, rows, tracks, taps and pins
# ==========================================================================

set_thread_count 4
set build $::env(TILE_BUILD)

read_db $build/synth/1_synth.odb
set corner_vts {LVT RVT SLVT}
source flow/common/corners.tcl
read_sdc constraints/stx_tile.sdc

# ---- settings
set fh [open flow/stx_tile/floorplan.cfg]
set cfg [dict create]
foreach line [split [read $fh] \n] {
    if {[regexp {^(\w+)\s+(.+?)\s*$} $line -> key value]} {
        dict set cfg $key $value
    }
}
close $fh

# ---- outline
# The core is sized from the synthesized cells with every DFFHQN counted as
# its SDFH twin, so that the target utilization holds after scan insertion.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set aspect      [dict get $cfg aspect]
set margin      [dict get $cfg core_margin]
set core_target [expr {$area / [dict get $cfg utilization]}]

# Die height H from (aspect * H - 2m) * (H - 2m) = core area, then snapped
# to an even number of rows so that the rails match at both ends.
set b [expr {2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows   [expr {2 * round(($height - 2 * $margin) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set sites       [expr {round(($aspect * $die_height - 2 * $margin) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]

puts [format "cell area with scan %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ---- routing layers
lassign [dict get $cfg routing_layers] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# ---- taps and ties
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_L/H

# ---- pin keep-out
# A strip of half density in front of the pins leaves room for the port
# buffers and for the wires that fan in from 662 pins on one edge. It is
# soft: global placement honours its density, and legalization, which
# would take any other blockage as a wall, ignores it.
set keepout [odb::dbBlockage_create $block \
    [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round(($margin + [dict get $cfg keepout_width]) * $dbu)}] \
    [expr {round(($margin + $core_height) * $dbu)}]]
$keepout setMaxDensity [dict get $cfg keepout_density]
$keepout setSoft

# ---- pins
# The pins alternate between M4 and M6 in the order of pin_order.txt, each
# layer at the pin pitch, centred on the west edge and on its own tracks.
set bits [dict create]
foreach term [$block getBTerms] {
    if {[regexp {^(\w+)(\[(\d+)\])?$} [$term getName] -> base - index]} {
        dict lappend bits $base [list [expr {$index eq "" ? -1 : $index}] [$term getName]]
    }
}

set fh [open flow/stx_tile/pin_order.txt]
set order {}
foreach line [split [read $fh] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    if {![dict exists $bits $name]} {
        error "pin_order.txt: the tile has no port $name"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $name]] {
        lappend order [lindex $bit 1]
    }
}
close $fh

set signal_terms 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_terms
    }
}
if {[llength $order] != $signal_terms || [llength [lsort -unique $order]] != $signal_terms} {
    error "pin_order.txt lists [llength $order] pins, the tile has $signal_terms"
}

set pitch  [dict get $cfg pin_pitch]
set length [dict get $cfg pin_length]
set slots  [expr {([llength $order] + 1) / 2}]
set centre [expr {$die_height / 2.0}]
set start  [expr {$centre - ($slots - 1) * $pitch / 2.0}]
foreach layer_name [dict get $cfg pin_layers] {
    set layer  [[$db getTech] findLayer $layer_name]
    set grid   [$block findTrackGrid $layer]
    set offset [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
    set step   [expr {double([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $dbu}]
    set first($layer_name) [expr {$offset + ceil(($start - $offset) / $step) * $step}]
    set width($layer_name) [expr {double([$layer getWidth]) / $dbu}]
}

set index 0
foreach name $order {
    set layer_name [lindex [dict get $cfg pin_layers] [expr {$index % 2}]]
    set y [expr {$first($layer_name) + ($index / 2) * $pitch}]
    place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {$length / 2.0}] $y] \
        -pin_size [list $length $width($layer_name)] \
        -force_to_die_boundary
    incr index
}

write_db $build/2_floorplan.odb

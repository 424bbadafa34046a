# ==========================================================================
# pdn.tcl: top power grid, rails to the M8 and M9 mesh
# ==========================================================================

set_thread_count 4
set build $::env(TOP_BUILD)

read_db $build/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---- supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- mesh pitch
# The mesh repeats every 12.96 um, a multiple of the tile's M6 strap pitch,
# and its VDD straps on M8 lie over the tile's VDD straps on M6, which the
# floorplan put on multiples of that pitch. M7 straps join the two with
# via stacks.
set tile_master [$db findMaster stx_tile]
set strap_ys {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend strap_ys [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
}
set strap_ys [lsort -real -index 0 $strap_ys]
set pitch    12.96
set half     [expr {$pitch / 2.0}]

# Strap offsets give the centre line of a grid's first strap, counted from
# the core's corner, so they are taken from the southern tile's place,
# modulo the pitch.
set core     [$block getCoreArea]
set tile_y   [um [lindex [[$block findInst u_tile3] getLocation] 1]]
set base     [expr {fmod($tile_y - [um [$core yMin]], $pitch)}]
lassign [lindex $strap_ys 0] strap_low strap_high
set strap_low  [expr {fmod($base + $strap_low, $pitch)}]
set strap_high [expr {$strap_low + [lindex $strap_ys 0 1] - [lindex $strap_ys 0 0]}]

# Strap widths and pitches: M5 and M6 as in the tile, M7 at 16 cuts of a
# via bar, and M8 and M9 at 1.6 um, under the 1.805 um that would need
# double cuts. M8 and M9 repeat every 6.48 um, twice as often as M7: a
# pitch of 12.96 um left 22 to 26 mV of drop on the mesh alone (run S5),
# and these two layers carry nothing else.
set m8_width 1.6
set m9_width 1.6
set m7_width 0.544
set strap_centre [expr {($strap_low + $strap_high) / 2.0}]

# ---- M7 pairs over the tile centres
# The drop analysis feeds each tile's current at one node at the tile's
# centre, on its M6 pin straps. With the rails' M7 straps half a pitch
# apart, VSS crossed those straps 5.0 to 6.8 um from that node and VDD
# 0.4 to 1.4 um, and the VSS drop at the tiles was 2 to 3 times VDD's
# (run S16). The M7 straps therefore go in VDD-VSS pairs 0.5 um apart,
# centred between the two tile columns' centres modulo the pitch.
set m7_spacing 0.5
set centres {}
foreach name {u_tile3 u_tile7} {
    set box [[$block findInst $name] getBBox]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0 - [um [$core xMin]]}]
    lappend centres [expr {fmod($centre, $pitch)}]
}
if {abs([lindex $centres 0] - [lindex $centres 1]) > $half} {
    error "pdn: tile centres $centres lie on either side of a pitch boundary"
}
set pair_centre [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0}]
set m7_offset   [expr {$pair_centre - ($m7_width + $m7_spacing) / 2.0}]
puts "pdn: tile centres [format {%.3f %.3f} {*}$centres] um modulo $pitch, M7 pair offset [format %.3f $m7_offset]"

# ==========================================================================
# Core grid
# ==========================================================================

define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7    -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $half  -offset $strap_centre
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$half / 2.0 - $m8_width}] \
    -pitch $half -offset $strap_centre -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$half / 2.0 - $m9_width}] \
    -pitch $half -offset [expr {$half / 4.0}] -extend_to_boundary

# Cut pitches keep the via arrays above M6 to the deck's spacing: 45 nm
# between V6 cuts (the LEF says 34) and 57 nm between V8 cuts, plus room
# that the GDS wires need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Macro grids
# ==========================================================================

# Tiles: the core's M7 straps cross every M6 strap of each copy.
define_pdn_grid -name tiles -macro -cells stx_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: the core's M5 straps cross the M4 supply pins.
define_pdn_grid -name srams -macro \
    -cells {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}

# The queue's register file is 8.36 um wide, so the core's M5 straps cross
# its M4 supply pins only once, and its 5 mW dropped 20 mV more than any
# SRAM (run S5). Its own M5 straps, 0.216 um wide every 1.08 um, cross
# each pin eight times and join the core's M6 straps above it.
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb

# ==========================================================================
# pdn.tcl: tile power grid, M1 and M2 rails, M5 and M6 straps
# ==========================================================================

set_thread_count 4
set build $::env(TILE_BUILD)

read_db $build/2_floorplan.odb

# ---- supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- grid
# The M6 straps are the tile's supply pins. Their pitch of 6.48 um is 24
# rows, so a top M8 grid at any multiple of 12.96 um lines up with every
# copy, mirrored or not, once the tile sits on that grid.
# The drop inside the tile is mostly along the 18 nm M1 and M2 rails
# between M5 straps and along the M5 and M6 straps between the top's feed
# points (runs/stx_tile_ir.rst), so M5 runs at 2.7 um and M6 at 6.48 um.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48  -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

write_db $build/3_pdn.odb

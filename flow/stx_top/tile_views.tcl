# ==========================================================================
# tile_views.tcl: abstract and Liberty views of the placed tile
# ==========================================================================

# TILE_VIEW is lef, slow, fast or typical. Each Liberty view is written in
# a session with that corner alone, because with several corners loaded
# every view gets the slow clock-to-output.
set_thread_count 4
set view   $::env(TILE_VIEW)
set views  $::env(TOP_TILE_BUILD)/views
set placed $::env(TOP_TILE_BUILD)/5_place.odb
file mkdir $views

read_db $placed

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/stx_tile.lef
    exit
}

# ---- libraries of the one corner
set kit_corner [dict get {slow SS fast FF typical TT} $view]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {group stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                          SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stem
    }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ---- constraints
# The tile's own SDC, less its driving cell: write_timing_model would count
# that cell into every arc, and the top drives the ports itself.
set source [open constraints/stx_tile.sdc]
set text   [read $source]
close $source
set sdc  $::env(TOP_BUILD)/tile_views_$view.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
read_sdc $sdc

estimate_parasitics -placement
write_timing_model -library_name stx_tile_$view -cell_name stx_tile $views/stx_tile_$view.lib

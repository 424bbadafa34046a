# ==========================================================================
# views.tcl: abstract and Liberty views of the final tile
# ==========================================================================

# TILE_VIEW is lef, slow, fast or typical. Each corner is written in a
# session with its libraries alone, since with several corners loaded
# every view gets the slow clock-to-output. A corner's session writes the
# late view stx_tile_CORNER.lib and the early view
# stx_tile_CORNER_early.lib, which differ in their clock-to-output arcs.
set_thread_count 5
set build $::env(TILE_BUILD)
set view  $::env(TILE_VIEW)
set views $build/views
file mkdir $views

read_db $build/final/final.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/stx_tile.lef
    source flow/views/outline_obstruction.tcl
    outline_obstruction $views/stx_tile.lef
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

# ---- constraints
# The tile's SDC less its driving cell, which write_timing_model would
# count into every arc; the top drives the ports itself.
set source [open constraints/stx_tile.sdc]
set text   [read $source]
close $source
set copy [open $views/stx_tile_views_$view.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $views/stx_tile_views_$view.sdc
set_propagated_clock [all_clocks]

# ---- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/stx_tile_$view.spef
read_spef $views/stx_tile_$view.spef

# ---- views
source flow/views/timing_model.tcl
source flow/views/tile_limits.tcl
# The top's SDC derates the tile's cell by 1.05 late and 0.95 early.
block_views::write stx_tile stx_tile_$view $views/stx_tile_$view.lib $views/stx_tile_${view}_early.lib \
    {*}[dict get $tile_limits $view] 1.05 0.95 [list read_spef $views/stx_tile_$view.spef] flow/stx_tile/views.tcl

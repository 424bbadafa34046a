# ==========================================================================
# tile_views.tcl: abstract and Liberty views of the unrouted tile
# ==========================================================================

# TILE_VIEW is lef, slow, fast or typical. Each corner is written in a
# session with its libraries alone, because with several corners loaded
# every view gets the slow clock-to-output. A corner's session writes the
# late and the early view, as flow/stx_tile/views.tcl does for the final
# tile.
set_thread_count 4
set view   $::env(TILE_VIEW)
set views  $::env(TILE_VIEW_DIR)
file mkdir $views

read_db $::env(TILE_VIEW_ODB)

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

# After the tree, the views carry the tile's clock latency.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

estimate_parasitics -placement

# ---- views
# The top's SDC derates the tile's cell by 1.05 late and 0.95 early.
source flow/views/timing_model.tcl
source flow/views/tile_limits.tcl
block_views::write stx_tile stx_tile_$view $views/stx_tile_$view.lib $views/stx_tile_${view}_early.lib \
    {*}[dict get $tile_limits $view] 1.05 0.95 {estimate_parasitics -placement} flow/stx_top/tile_views.tcl

# ==========================================================================
# libraries.tcl: macro and tile views for each corner of the top
# ==========================================================================

# Sets corner_extra_libs for flow/common/corners.tcl. The SRAMs have a
# typical view only, which stands in at both corners under a 10% derate
# (see constraints/stx_top.common.tcl). The tile has a view a corner once
# make tile-views has run, and its placeholder until then.
set sram_libs {}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    lappend sram_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

set tile_build build/stx_tile
if {[info exists ::env(TOP_TILE_BUILD)]} {
    set tile_build $::env(TOP_TILE_BUILD)
}
set tile_views $tile_build/views
if {[file exists $tile_views/stx_tile_slow.lib] && [file exists $tile_views/stx_tile_fast.lib]} {
    set tile_slow $tile_views/stx_tile_slow.lib
    set tile_fast $tile_views/stx_tile_fast.lib
} else {
    set tile_slow $::env(TOP_BUILD)/placeholder/stx_tile.lib
    set tile_fast $::env(TOP_BUILD)/placeholder/stx_tile.lib
}

set corner_extra_libs [dict create \
    slow [concat $sram_libs [list $tile_slow]] \
    fast [concat $sram_libs [list $tile_fast]]]

# ==========================================================================
# libraries.tcl: macro and tile views for each corner of the top
# ==========================================================================

# The caller sets corner_vts for flow/common/corners.tcl, which this file
# sources. The SRAMs have a typical view only, which stands in at both
# corners under a 10% derate (see constraints/stx_top.common.tcl).
set sram_libs {}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    lappend sram_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# TOP_TILE_VIEWS names the folder of the tile's views that this stage
# reads (flow/top.mk): the clock-tree views, the final ones, or stand-ins
# with one view for both corners.
set tile_views $::env(TOP_TILE_VIEWS)
set corner_extra_libs [dict create slow $sram_libs fast $sram_libs]
source flow/common/corners.tcl

# ---- tile
# The late view serves setup and the early one hold, at each corner.
foreach corner {slow fast} {
    if {[file exists $tile_views/stx_tile.lib]} {
        read_liberty -corner $corner $tile_views/stx_tile.lib
    } elseif {[file exists $tile_views/stx_tile_${corner}_early.lib]} {
        read_liberty -corner $corner -max $tile_views/stx_tile_$corner.lib
        read_liberty -corner $corner -min $tile_views/stx_tile_${corner}_early.lib
    } else {
        error "libraries: no views of the tile in $tile_views"
    }
}

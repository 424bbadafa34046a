# ==========================================================================
# flat_timing_estimate.tcl: placed top's netlist and estimated parasitics
# ==========================================================================

# Development only: the placed top has neither routing nor a clock tree.

read_db $::env(FLAT_TOP_ODB)

set corner_vts {LVT RVT SLVT}
if {![info exists ::env(TOP_TILE_VIEWS)]} {
    set ::env(TOP_TILE_VIEWS) build/stx_tile/views
}
source flow/stx_top/libraries.tcl

write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(FLAT_ESTIMATE_DIR)/stx_top.v

# Wires as the top's flow estimates them
source flow/stx_top/wire_rc.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_DIR)/stx_top.spef

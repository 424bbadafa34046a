# ==========================================================================
# flat_timing_estimate.tcl: placed top's netlist and estimated parasitics
# ==========================================================================

# Development only: the placed top has neither routing nor a clock tree.

read_db $::env(FLAT_TOP_ODB)

set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl

write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(FLAT_ESTIMATE_DIR)/stx_top.v

# Clock nets as the top's flow estimates them
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_DIR)/stx_top.spef

# ==========================================================================
# tile_limits.tcl: port limits of the tile's Liberty views
# ==========================================================================

# max_transition of every data input and of the clock input (ps) and
# max_capacitance of every output (fF) by corner, from the tile's first
# and last cells (integration notes, section 2.4).
set tile_limits {
    slow    {300 250 30}
    typical {300 250 30}
    fast    {300 250 30}
}

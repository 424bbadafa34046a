# ==========================================================================
# stx_tile.func.sdc: segment-cost tile in functional mode
# ==========================================================================

set tile_mode func
source [file join [file dirname [info script]] stx_tile.sdc]

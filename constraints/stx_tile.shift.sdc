# ==========================================================================
# stx_tile.shift.sdc: segment-cost tile in scan shift
# ==========================================================================

set tile_mode shift
source [file join [file dirname [info script]] stx_tile.sdc]

# ==========================================================================
# stx_top.func.sdc: top level in functional mode
# ==========================================================================

set top_mode func
source [file join [file dirname [info script]] stx_top.common.tcl]

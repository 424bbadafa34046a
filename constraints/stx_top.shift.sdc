# ==========================================================================
# stx_top.shift.sdc: top level in scan shift at 200 MHz
# ==========================================================================

set top_mode shift
source [file join [file dirname [info script]] stx_top.common.tcl]

# ==========================================================================
# corners.tcl: slow and fast corners from the ASAP7 Liberty
# ==========================================================================

# The caller sets corner_vts, the threshold flavours to load, and may set
# corner_extra_libs, a dict of corner name to further Liberty files.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_groups {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SEQ    220123.lib
    SIMPLE 211120.lib.gz
}

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt $corner_vts {
        foreach {group stem} $lib_groups {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stem
        }
    }
    if {[info exists corner_extra_libs] && [dict exists $corner_extra_libs $corner]} {
        foreach lib [dict get $corner_extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

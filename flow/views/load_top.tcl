# ==========================================================================
# load_top.tcl: top netlist, libraries and SPEF in an sta session
# ==========================================================================

# The caller sets views_corners (slow, typical, fast) and the environment
# gives the netlist, its SPEF and the tile's views.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's own note: a timing group from an output port, harmless.
suppress_msg 1212

foreach path [list $::env(VIEWS_TOP_NETLIST) $::env(VIEWS_TOP_SPEF)] {
    if {![file isfile $path]} {
        error "$path is missing"
    }
}

# ---- libraries
# The SRAMs have a typical view only, which stands in at every corner.
define_corners {*}$views_corners
foreach corner $views_corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach {group stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                              SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stem
        }
    }
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        lappend libraries $lib_dir/$macro.lib
    }
    lappend libraries $::env(VIEWS_TILE_VIEWS)/stx_tile_$corner.lib
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}

# ---- netlist and parasitics
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design stx_top

proc read_parasitics {} {
    foreach corner $::views_corners {
        read_spef -corner $corner $::env(VIEWS_TOP_SPEF)
    }
}
read_parasitics

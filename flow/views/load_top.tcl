# ==========================================================================
# load_top.tcl: top netlist, libraries and SPEF in an sta session
# ==========================================================================

# The caller sets views_corners (slow, typical, fast) and the environment
# gives the netlist, its SPEF and the tile's views. With views_flat set,
# each tile copy is the tile's netlist with its SPEF in place of the
# views.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's own note: a timing group from an output port, harmless.
suppress_msg 1212

set views_inputs [list $::env(VIEWS_TOP_NETLIST) $::env(VIEWS_TOP_SPEF)]
if {[info exists views_flat]} {
    lappend views_inputs $::env(VIEWS_TILE_NETLIST) $::env(VIEWS_TILE_SPEF)
}
foreach path $views_inputs {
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
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
    if {![info exists views_flat]} {
        read_liberty -corner $corner -max $::env(VIEWS_TILE_VIEWS)/stx_tile_$corner.lib
        read_liberty -corner $corner -min $::env(VIEWS_TILE_VIEWS)/stx_tile_${corner}_early.lib
    }
}

# ---- netlist and parasitics
if {[info exists views_flat]} {
    read_verilog $::env(VIEWS_TILE_NETLIST)
}
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design stx_top

set views_tiles {}
if {[info exists views_flat]} {
    foreach instance [sta::instance_sorted_children [sta::top_instance]] {
        if {[get_name [$instance cell]] eq "stx_tile" && ![$instance is_leaf]} {
            lappend views_tiles [get_full_name $instance]
        }
    }
    if {[llength $views_tiles] != 8} {
        error "[llength $views_tiles] tile copies in the flat netlist, 8 expected"
    }
}

# A later read_spef with -corner takes the place of the corner's earlier
# one, so the flat netlist, timed at one corner, reads its files without.
proc read_parasitics {} {
    if {[llength $::views_tiles]} {
        read_spef $::env(VIEWS_TOP_SPEF)
        foreach tile $::views_tiles {
            read_spef -path $tile $::env(VIEWS_TILE_SPEF)
        }
        return
    }
    foreach corner $::views_corners {
        read_spef -corner $corner $::env(VIEWS_TOP_SPEF)
    }
}
read_parasitics

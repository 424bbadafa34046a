# ==========================================================================
# link.tcl: top netlist or abstract linked in OpenROAD
# ==========================================================================

# VIEWS_LINK is netlist (the top netlist on the kit's cells, the SRAMs and
# the tile's abstract) or abstract (the top's abstract as a macro in a
# wrapper of its ports).
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(VIEWS_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$::env(VIEWS_LINK) eq "netlist"} {
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        read_lef $platform/lef/$sram.lef
    }
    read_lef $::env(VIEWS_TILE_VIEWS)/stx_tile.lef
    read_verilog $views/stx_top.v
    link_design stx_top
} else {
    read_lef $views/stx_top.lef
    read_verilog $::env(VIEWS_WRAPPER)
    link_design stx_views_wrapper
}

# ---- counts
set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
puts "link: top [$block getName] instances [llength [$block getInsts]] ports [llength [$block getBTerms]]"
foreach name {stx_tile stx_top} {
    if {[dict exists $masters $name]} {
        puts "link: master $name instances [dict get $masters $name]"
    }
}

# Every signal pin of the abstract must meet a net of the wrapper.
if {$::env(VIEWS_LINK) eq "abstract"} {
    set inst [$block findInst u_top]
    set open {}
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open [[$iterm getMTerm] getName]
        } else {
            incr connected
        }
    }
    puts "link: abstract pins connected $connected open [llength $open] [lrange $open 0 4]"
}

# ==========================================================================
# scan.tcl: top scan flops, chains through the tiles, fabric chain
# ==========================================================================

set_thread_count 4
set build $::env(TOP_BUILD)

read_db $build/3_pdn.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
read_sdc constraints/stx_top.common.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]

# Registers that must stay neighbours in a chain, in shift order: the
# stages of each synchronizer, so that every stage but the last feeds only
# the next, and the two release flops behind each reset synchronizer. The
# database keeps the brackets of flattened names escaped.
proc scan_group {inst} {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]} $name -> base index]} {
        return [list $base $index]
    }
    if {[regexp {^(u_\w+_rst)\.release_(early|late)} $name -> base which]} {
        return [list $base.release [expr {$which eq "late"}]]
    }
    return [list $name 0]
}

# Orders flops into chains by location, as scan_order does, with each
# group kept whole and in shift order at the place of its first register.
proc scan_order_grouped {flops chains column_width} {
    set members [dict create]
    foreach inst $flops {
        lassign [scan_group $inst] group index
        dict lappend members $group [list $index $inst]
    }
    set leaders {}
    set groups [dict create]
    dict for {group list} $members {
        set sorted {}
        foreach entry [lsort -integer -index 0 $list] {
            lappend sorted [lindex $entry 1]
        }
        set leader [lindex $sorted 0]
        lappend leaders $leader
        dict set groups $leader $sorted
    }
    set order {}
    foreach path [scan_order $leaders $chains $column_width] {
        set expanded {}
        foreach leader $path {
            lappend expanded {*}[dict get $groups $leader]
        }
        lappend order $expanded
    }
    return $order
}

# Threads one chain from a scan input port through its flops into a scan
# input pin of a tile, whose own chain already leads to the scan output
# port. SDFH shifts through QN, so a chain of odd length gets an inverter
# in front of the tile and one of even length a buffer.
proc scan_thread {path in_port tile tile_pin enable buffer_master inverter_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set pin   [$tile findITerm $tile_pin]
    set net   [[$block findBTerm $in_port] getNet]
    $pin disconnect
    foreach inst $path {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    set master [expr {[llength $path] % 2 ? $inverter_master : $buffer_master}]
    set base   [regsub -all {\W+} [string trimright [$tile getName]_$tile_pin \]] _]
    set cell   [odb::dbInst_create $block [$db findMaster $master] ${base}_drive]
    lassign [[lindex $path end] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set tile_net [odb::dbNet_create $block ${base}_scan]
    [$cell findITerm Y] connect $tile_net
    $pin connect $tile_net
}

# ---- swap
set comp_flops [scan_swap_flops comp_clk]
set fab_flops  [scan_swap_flops fab_clk]
puts "scan flops: [llength $comp_flops] on comp_clk, [llength $fab_flops] on fab_clk"

# ---- locations
# Chains are ordered by place, so the flops get a first global placement
# here. The placement stage starts again from it.
global_placement -skip_io -density 0.5

# ---- compute chains
# Chains 2k and 2k+1 end in scan inputs 0 and 1 of tile k. The western
# half of the flops, by count, feeds the west tiles and the rest the east
# tiles, each half in bands from south to north, which is tile 3 up to
# tile 0 and tile 7 up to tile 4. A group goes to the side of its first
# register.
set leader_x [dict create]
foreach inst $comp_flops {
    lassign [scan_group $inst] group index
    if {![dict exists $leader_x $group] || $index == 0} {
        dict set leader_x $group [lindex [$inst getLocation] 0]
    }
}
set ranked {}
foreach inst $comp_flops {
    lappend ranked [list [dict get $leader_x [lindex [scan_group $inst] 0]] $inst]
}
set ranked [lsort -integer -index 0 $ranked]
set split  [lindex $ranked [expr {[llength $ranked] / 2}] 0]
set west {}
set east {}
foreach entry $ranked {
    if {[lindex $entry 0] < $split} {
        lappend west [lindex $entry 1]
    } else {
        lappend east [lindex $entry 1]
    }
}

set enable [[$block findBTerm scan_en] getNet]
foreach flops [list $west $east] tiles {{3 2 1 0} {7 6 5 4}} {
    set paths [scan_order_grouped $flops 8 10.0]
    foreach tile $tiles {
        foreach input {0 1} {
            set chain [expr {2 * $tile + $input}]
            set paths [lassign $paths path]
            scan_thread $path "scan_in\[$chain\]" [$block findInst u_tile$tile] "scan_in\[$input\]" \
                $enable BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L
        }
    }
}

# ---- fabric chain
scan_stitch [scan_order_grouped $fab_flops 1 10.0] scan_en {scan_in[16]} {scan_out[16]} \
    BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L

write_db $build/4_scan.odb

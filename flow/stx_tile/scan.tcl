# ==========================================================================
# scan.tcl: tile scan flops and two chains stitched by location
# ==========================================================================

set_thread_count 4
set build $::env(TILE_BUILD)

read_db $build/3_pdn.odb
set corner_vts {LVT RVT SLVT}
source flow/common/corners.tcl
read_sdc constraints/stx_tile.sdc
source flow/common/scan.tcl

# ---- swap
set flops [scan_swap_flops comp_clk]
puts "scan flops: [llength $flops]"

# ---- trial placement
# A quick placement without timing gives the flops a location to order the
# chains by. The placement stage starts afresh from this netlist.
global_placement -density 0.65

# ---- chains
set order [scan_order $flops 2 5.4]
scan_stitch $order scan_en {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} \
    BUFx2_ASAP7_75t_L INVx2_ASAP7_75t_L

file mkdir $build/reports
set fh [open $build/reports/4_scan_chains.txt w]
foreach path $order chain {0 1} {
    puts $fh "chain $chain: [llength $path] flops, scan_in\[$chain\] to scan_out\[$chain\]"
    foreach inst $path {
        puts $fh "  [$inst getName]"
    }
}
close $fh

global_connect

write_db $build/4_scan.odb

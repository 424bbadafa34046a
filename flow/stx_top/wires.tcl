# ==========================================================================
# wires.tcl: placement against global-route wire estimates
# ==========================================================================

set_thread_count 4
set build   $::env(TOP_BUILD)
set odb     $::env(WIRES_ODB)
set out     $::env(WIRES_OUT)
file mkdir $out

read_db $odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
# Before the tree, clocks stay ideal.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc constraints/stx_top.common.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal M2-M7 -clock M4-M7

# The placement estimate takes the kit's values (M5 for clocks), against
# which flow/stx_top/wire_rc.tcl states its scales.
set_wire_rc -clock -layer M5

set summary [open $out/summary.txt w]
proc record {stage} {
    global summary
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "%-10s setup WNS %7.1f TNS %10.1f  hold WNS %7.1f TNS %10.1f ps" $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
    flush $summary
}

# ---- net outlines
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set table [open $out/nets.tsv w]
puts $table "net\tkind\tpins\thpwl_um"
foreach net [$block getNets] {
    set kind [string tolower [$net getSigType]]
    if {$kind ni {signal clock}} {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] < 2} {
        continue
    }
    set box [$net getTermBBox]
    puts $table [format "%s\t%s\t%d\t%.2f" [$net getName] $kind [llength $terms] \
        [expr {([$box dx] + [$box dy]) / double($dbu)}]]
}
close $table

# ---- placement estimate
estimate_parasitics -placement -spef_file $out/placement.spef
record placement
report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $out/placement_ends.txt

# ---- global routes
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
estimate_parasitics -global_routing -spef_file $out/global.spef
record global
report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $out/global_ends.txt
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $out/global_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 > $out/global_hold.txt
close $summary

# ==========================================================================
# eco.tcl: slew repair on the routed tile, extracted parasitics
# ==========================================================================

set_thread_count 5
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/7_route.odb
set corner_vts {LVT RVT SLVT}
source flow/common/corners.tcl
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef
set ::clock_tree_built 1
read_sdc constraints/stx_tile.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# ---- stage figures
file mkdir $reports
set summary [open $reports/7_eco_summary.txt w]
proc record_stage {stage} {
    global summary
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "%-10s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %8.1f ps  slew over %3d  cells %6d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [sta::max_slew_violation_count] [llength [[ord::get_db_block] getInsts]]]
    flush $summary
}
record_stage routed

# ---- repair
# The routed wires of a few high-fanout nets give slews over the Liberty
# limit that the global routes did not show. Only new and resized cells
# may move, so every other cell is locked while they are legalized.
set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design -slew_margin 20

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
}

# ---- reroute
# The wires of every net on a changed cell go, and the router draws them
# again from the incremental global routes.
set touched [dict create]
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/7_eco_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/7_eco_antennas.txt
write_db $build/7_eco.odb

# ---- extracted figures
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
record_stage eco
report_check_types -max_slew -violators > $reports/7_eco_slew.txt
set_case_analysis 0 [get_ports scan_en]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/7_eco_setup_func.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 \
    > $reports/7_eco_hold.txt

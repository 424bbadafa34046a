# ==========================================================================
# eco.tcl: slew, setup and hold repair on the routed tile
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
# limit that the global routes did not show, and detours cost setup slack.
source flow/common/eco.tcl
set before [eco_snapshot]
global_route -start_incremental
repair_design -slew_margin 20
# Setup is repaired in the functional mode, since the shift paths run at
# the shift period; hold is repaired in both.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use HB*xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 5 -setup_margin 0
set_dont_use HB*xp67_ASAP7_75t_L
eco_legalize_and_reroute $before $reports/7_eco_drc.rpt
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

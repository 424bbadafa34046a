# ==========================================================================
# route.tcl: top global and detailed routing, extracted figures
# ==========================================================================

set_thread_count 10
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/6_cts.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/stx_top.common.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R */DFFHQx4* */SDF* */ICG*}]
set_wire_rc -clock -layer M5

# ---- stage figures
set summary [open $reports/7_route_summary.txt w]
proc record_stage {stage} {
    global summary
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "%-10s setup WNS %7.1f TNS %10.1f  hold WNS %7.1f TNS %10.1f ps  cells %6d  slew over %3d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [llength [[ord::get_db_block] getInsts]] [sta::max_slew_violation_count]]
    flush $summary
}

# ==========================================================================
# Global route
# ==========================================================================

# Signals use M2 to M7 and the clock M4 to M7. M7 crosses the tiles, whose
# abstracts block M1 to M6, and M8 and M9 carry the supply mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/7_route_congestion.rpt \
    -congestion_iterations 100
estimate_parasitics -global_routing
record_stage global

# ==========================================================================
# Repair on the global routes
# ==========================================================================

# Margins: the detailed routes of run P2 raised slews past the limit on 33
# pins that had passed here at a margin of 10%, and its reset bypass
# missed by 6.2 ps in shift mode once routed, hence 10 ps of setup. Run P3
# still ended 15 pins over the slew limit at a slew margin of 20%: the
# extracted wire capacitance of its long nets was about 1.6 times the
# estimate (the placement stage says more), hence 35%.
repair_design -slew_margin 35 -cap_margin 25
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 8 -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
record_stage repair

# The incremental global route above lengthens some nets that cross the
# SRAM column: run C3 entered detailed routing with 16 pins over the slew
# limit on these routes (434 ps at most), and ten were still over at
# sign-off. A second repair on them left none over at global route, with
# setup and hold unchanged (run G1).
repair_design -slew_margin 35 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_second.rpt
global_connect
estimate_parasitics -global_routing
record_stage second
check_placement -verbose

# ==========================================================================
# Detailed route
# ==========================================================================

# The kit's LEFs give no antenna rules, so check_antennas has nothing to
# act on; its report is kept for the record.
detailed_route -output_drc $reports/7_route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/7_route_antennas.txt

# ---- names
# Cells and nets that the scan stage once named with bare brackets cannot
# be matched by a SPEF reader, so they lose them before extraction.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^u_tile\d_scan_in\[\d\]_(drive|scan)$} $name]} {
        $object rename [regsub -all {[][]} $name _]
    }
}
write_db $build/7_route.odb

# ==========================================================================
# Extracted figures
# ==========================================================================

# The SPEF is read for each corner; read once, it serves the first alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef
record_stage routed
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_route_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/7_route_hold.txt
report_clock_skew -digits 1 > $reports/7_route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_electrical.txt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_route_setup_func.txt

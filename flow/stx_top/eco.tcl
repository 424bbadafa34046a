# ==========================================================================
# eco.tcl: setup, hold and slew repair on the routed top
# ==========================================================================

set_thread_count 8
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/7_route.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
source flow/common/corners.tcl
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef
set ::clock_tree_built 1
read_sdc constraints/stx_top.common.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R */DFFHQx4* */SDF* */ICG*}]
set_routing_layers -signal M2-M7 -clock M4-M7

# ---- stage figures
set summary [open $reports/7_eco_summary.txt w]
proc record_stage {stage} {
    global summary
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "%-10s setup WNS %7.1f TNS %10.1f  hold WNS %7.1f TNS %10.1f ps  slew over %3d  cells %6d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [sta::max_slew_violation_count] [llength [[ord::get_db_block] getInsts]]]
    flush $summary
}
record_stage routed

# ==========================================================================
# Repair
# ==========================================================================

# Detours of the detailed routes cost up to 40 ps on the hub's high-fanout
# issue registers, which the global routes did not show.
source flow/common/eco.tcl
set before [eco_snapshot]
global_route -start_incremental

# ---- tile clock pins
# The tree reached each tile's clk pin over a shared leaf wire of about
# 60 ps, with 200 ps of slew (flat timing of run P3), while the tile was
# closed with a BUFx4 at that pin. Past the tree's last common buffer that
# wire took the 5% derate on both sides, and the slow edge slowed the
# tile's first buffers, so paths inside a tile read 8 ps worse flat than
# alone. A buffer at each pin puts the long wire ahead of the common point
# and hands the tile a sharp edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tiles {}
foreach cell [get_cells -filter "ref_name == stx_tile" *] {
    lappend tiles [get_full_name $cell]
}
foreach tile [lsort $tiles] {
    set inst [$block findInst $tile]
    set pin  [[$inst findITerm clk] getBBox]
    set edge [$inst getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {$x < ([$edge xMin] + [$edge xMax]) / 2.0 / $dbu} {
        set x [expr {$x - 1.5}]
    } else {
        set x [expr {$x + 1.5}]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $tile/clk] \
        -location [list $x $y] -buffer_name ${tile}_clock_buffer -net_name ${tile}_clock
    puts "eco: clock buffer for $tile at ([format %.2f $x], [format %.2f $y])"
}

# ---- slew and timing
repair_design -slew_margin 20
# Setup is repaired in the functional mode, since the shift paths run at
# the shift period; hold is repaired in both.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
eco_legalize_and_reroute $before $reports/7_eco_drc.rpt
check_antennas -report_file $reports/7_eco_antennas.txt
write_db $build/7_eco.odb

# ==========================================================================
# Extracted figures
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
record_stage eco
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_eco_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/7_eco_hold.txt
report_clock_skew -digits 1 > $reports/7_eco_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_eco_setup_func.txt

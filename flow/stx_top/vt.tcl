# ==========================================================================
# vt.tcl: threshold-swap ECO on the routed top
# ==========================================================================

set_thread_count 8
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/7_route.odb

# ---- nets named as an instance
# insert_buffer numbers a buffer and its output net alike when both are
# given one stem (the tile clock-delay buffers of flow/stx_top/cts.tcl in
# run C3). A SPEF then holds one name for both, and the reader takes the
# net's nodes for pins of the instance (STA-1652), leaving the net partly
# unannotated. Such a net is renamed; this stage and the ones after it
# extract it again under its new name.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "vt: net $name renamed ${name}_net"
    }
}
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef
set ::clock_tree_built 1
read_sdc constraints/stx_top.common.tcl
set_propagated_clock [all_clocks]
source flow/common/vt_eco.tcl

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $reports/7_vt_summary.txt w]
proc record_stage {stage} {
    global summary slow fast
    puts $summary [format "%-12s setup WNS %7.1f TNS %9.1f  hold WNS slow %6.1f fast %6.1f ps  slew over %3d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::max_slew_violation_count]]
    flush $summary
}
record_stage routed

# ==========================================================================
# Swaps
# ==========================================================================

# The detailed routes cost up to 40 ps on the hub's high-fanout issue
# registers. Setup is mended with scan_en low by SLVT on the failing paths,
# which takes in the reset bypass of test mode, slew by SLVT drivers, and
# hold by RVT cells on the failing paths at either corner. None of these
# moves a pin or a wire.
vt_close $slow $fast
write_db $build/7_vt.odb

# ==========================================================================
# Extracted figures
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_vt.spef
read_spef -corner slow $build/7_vt.spef
read_spef -corner fast $build/7_vt.spef
record_stage extracted
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_vt_setup_func.txt
report_check_types -max_slew -violators > $reports/7_vt_slew.txt

# ==========================================================================
# cts.tcl: tile clock tree, then setup and hold repair
# ==========================================================================

set_thread_count 5
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/5_place.odb
set corner_vts {LVT RVT SLVT}
source flow/common/corners.tcl
read_sdc constraints/stx_tile.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# ---- stage figures
file mkdir $reports
set summary [open $reports/6_cts_summary.txt w]
proc record_stage {stage} {
    global summary
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "%-10s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %8.1f ps  cells %6d  area %7.1f um2" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [llength [[ord::get_db_block] getInsts]] [expr {[rsz::design_area] * 1e12}]]
    flush $summary
}

# ---- tree
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to
# M6, so M5's figure is the nearer one for its buffers and for repair.
set_wire_rc -clock -layer M5
# The tree builder picks dummy loads that have no layout (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
record_stage tree

# ---- constraints after the tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/stx_tile.sdc
estimate_parasitics -placement
record_stage budgets

# ---- repair
# Routing costs setup slack and hold buffers on the port paths cost more,
# so setup is repaired with a margin first and hold may not eat into it.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
estimate_parasitics -placement
record_stage setup
# The delay cells, barred by the platform with the other weak cells, are
# freed for hold alone: one of them stands in for two or three buffers on
# the scan chains and behind the input ports.
unset_dont_use HB*xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 10 -setup_margin 5
set_dont_use HB*xp67_ASAP7_75t_L
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
record_stage hold
write_db $build/6_cts.odb

# ---- reports
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/6_cts_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 \
    > $reports/6_cts_hold.txt
report_clock_skew -digits 1 > $reports/6_cts_skew.txt
report_design_area

# ---- port registers
# Clock arrival at the registers on port paths against the mean of all
# registers. The timer gives each pin's latest arrival, the slow one.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set clock_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend clock_pins [get_full_name [[$path pin] instance]]/CLK
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend clock_pins [get_full_name [[get_property $path startpoint] instance]]/CLK
}
set arrivals {}
foreach pin [get_pins [lsort -unique $clock_pins]] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set fh [open $reports/6_cts_ports.txt w]
puts $fh [format "mean arrival: slow %.1f ps, fast %.1f ps" \
    [mean_clock_arrival comp_clk slow] [mean_clock_arrival comp_clk fast]]
puts $fh [format "%d port registers, slow: %.1f to %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
close $fh

# ---- functional mode
set_case_analysis 0 [get_ports scan_en]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/6_cts_setup_func.txt

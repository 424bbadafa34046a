# ==========================================================================
# place.tcl: tile timing-driven placement, repair and legalization
# ==========================================================================

set_thread_count 4
set build   $::env(TILE_BUILD)
set reports $build/reports

read_db $build/4_scan.odb
set corner_vts {LVT RVT SLVT}
source flow/common/corners.tcl
read_sdc constraints/stx_tile.sdc

# RVT is loaded only for the port driver of the SDC, so repair may pick
# LVT and SLVT cells alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# ---- stage figures
file mkdir $reports
set summary [open $reports/5_place_summary.txt w]
proc record_stage {stage} {
    global summary
    set slow [sta::find_scene slow]
    set area [expr {[rsz::design_area] * 1e12}]
    puts $summary [format "%-12s WNS %8.1f ps  TNS %10.1f ps  cells %6d  area %7.1f um2" $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [llength [[ord::get_db_block] getInsts]] $area]
    flush $summary
}

# ---- global placement
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density 0.68
estimate_parasitics -placement
record_stage global

# ---- repair
repair_design
estimate_parasitics -placement
record_stage design
repair_timing -setup -repair_tns 100
global_connect
estimate_parasitics -placement
record_stage timing

# ---- legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
record_stage detailed

# ---- supplies
# Every supply terminal of every instance is on VDD or VSS; the stage
# fails otherwise (flow/common/supply_check.tcl).
source flow/common/supply_check.tcl
check_supplies $reports/5_place_supply.txt

# ---- reports
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/5_place_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 \
    > $reports/5_place_hold.txt

report_design_area

# ---- functional mode
# The flow leaves scan_en free. The worst paths with it held low are the
# ones that sign-off judges in the main mode.
set_case_analysis 0 [get_ports scan_en]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/5_place_setup_func.txt

# ---- threshold flavours
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set fh [open $reports/5_place_vt.txt w]
dict for {flavour count} $counts {
    puts $fh [format "%-3s %6d" $flavour $count]
}
close $fh

# ---- picture
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
write_def $build/5_place.def
exec $::env(PYTHON_EXE) flow/common/layout_image.py $build/5_place.def $reports/5_place.png \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

write_db $build/5_place.odb

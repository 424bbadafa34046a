# ==========================================================================
# cts.tcl: top clock trees, SRAMs on the register tree, repair
# ==========================================================================

set_thread_count 8
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_place.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
read_sdc constraints/stx_top.common.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R */DFFHQx4* */SDF* */ICG*}]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ---- stage figures
set summary [open $reports/6_cts_summary.txt w]
proc record_stage {stage} {
    global summary
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "%-10s setup WNS %7.1f TNS %10.1f  hold WNS %7.1f TNS %10.1f ps  cells %6d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [llength [[ord::get_db_block] getInsts]]]
    flush $summary
}

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# The tree builder puts SRAMs and tiles on one macro tree, which clocks an
# SRAM well before the registers around it. The SRAM clock pins are taken
# off before the tree is built and hung on its register tree after.
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        lappend sram_pins [list $term [$net getName]]
        $term disconnect
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# ==========================================================================
# Trees
# ==========================================================================

# The tree builder balances each tile's clock pin by the insertion delay
# in its Liberty view.
source flow/stx_top/wire_rc.tcl
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# ---- SRAMs onto the nearest leaf of their clock's register tree
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $sram_pins {
    lassign $entry term root
    set sram [$term getInst]
    lassign [centre $sram] sram_x sram_y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^clkbuf_leaf_\\d+_${root}(_regs)?\$" $name]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer of $root for [$sram getName]"
    }
    set leaf [[$best findITerm Y] getNet]
    $term connect $leaf
    puts [format "cts: %s/%s on %s, %.1f um away" [$sram getName] [[$term getMTerm] getName] \
        [$leaf getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ---- tile clock pins
# The tree reached each tile's clk pin over a shared leaf wire of about
# 60 ps with 200 ps of slew (flat timing of run P3), while the tile was
# closed with a BUFx4 at that pin. A buffer at each pin puts the long wire
# ahead of the last common point and hands the tile a sharp edge.
set dbu [$block getDbUnitsPerMicron]
foreach cell [get_cells -filter "ref_name == stx_tile" *] {
    set tile [get_full_name $cell]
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
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
record_stage tree

# ---- constraints after the tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/stx_top.common.tcl
estimate_parasitics -placement
record_stage budgets

# ---- tile clock latency
# The tree builder balances a tile's pin by the insertion delay of its
# view, but the register tree ended later than it planned: the tiles'
# registers were 90 ps ahead of the mean register arrival at SS and 128 ps
# at FF (run C1), which hold repair could not make up. Clock buffers go in
# front of each tile's pin buffer until its registers are at most 20 ps
# ahead at SS.
#
# The views read here are those of the tile's clock-tree database, whose
# insertion delay is longer than the routed tile's: 249.4 against 231.1 ps
# at SS and 160.7 against 138.1 ps at FF (run T6). A tile balanced to the
# clock-tree figure would then clock its registers about 20 ps earlier at
# sign-off than here, which costs hold on every path out of the tile. The
# target counts the tile's registers at the routed tile's insertion.
set tile_route_shift 18.4
set handle [open $tile_views/stx_tile_slow.lib]
set text   [read $handle]
close $handle
if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    set mean [mean_clock_arrival comp_clk slow]
    foreach cell [get_cells -filter "ref_name == stx_tile" *] {
        set tile [get_full_name $cell]
        for {set stage 0} {$stage < 8} {incr stage} {
            set arrival [get_property [get_pins $tile/clk] arrival_max_rise]
            if {$arrival + $insertion - $tile_route_shift >= $mean - 20} {
                break
            }
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $tile/clk]] -filter "direction == output"]
            set buffer [get_full_name [get_cells -of_objects $driver]]
            set box    [[$block findInst $buffer] getBBox]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $buffer/A] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 0.27}]] \
                -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay_net
            estimate_parasitics -placement
        }
        puts [format "cts: %s registers at %.1f ps (%.1f ps routed) against a mean of %.1f ps at SS, %d delay buffers" \
            $tile [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $tile_route_shift}] $mean $stage]
    }
}
detailed_placement
estimate_parasitics -placement
record_stage balance

# ==========================================================================
# Repair
# ==========================================================================

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
estimate_parasitics -placement
record_stage setup

# The delay cells, barred by the platform with the other weak cells, are
# freed for hold alone: one of them stands in for two or three buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -setup_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
record_stage hold
write_db $build/6_cts.odb

# ==========================================================================
# Reports
# ==========================================================================

report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/6_cts_hold.txt
report_clock_skew -digits 1 > $reports/6_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.txt

# ---- clock arrival at macros against the registers
# Each tile's registers see its pin's arrival plus the insertion delay of
# its view, which the line gives beside the mean register arrival.
set fh [open $reports/6_cts_latency.txt w]
foreach clock {comp_clk fab_clk} {
    puts $fh [format "%s mean register arrival: slow %.1f ps, fast %.1f ps" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "stx_tile" && $master ni $sram_masters} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {clk rclk wclk} || [$term getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        puts $fh [format "%-24s %-5s slow %6.1f ps" [$inst getName] [[$term getMTerm] getName] \
            [get_property $pin arrival_max_rise]]
    }
}
close $fh

# ---- functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup_func.txt

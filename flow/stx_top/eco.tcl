# ==========================================================================
# eco.tcl: slew repeaters on the routed top, then threshold swaps
# ==========================================================================

# Run S15 (top of run C3) found 10 pins over the 320 ps slew limit at SS
# on the extracted top, each at the far end of a net of 32 to 52 fF that
# crosses about 80 um between the hub's columns: two SRAM read nets
# behind their SLVT BUFx4 read buffers, and placement buffers and
# registers of the feeder and hub. The route stage's repair saw them
# within its margins on the global routes, the swaps of flow/stx_top/vt.tcl
# had made their drivers SLVT already, and repair_design on the extracted
# database (wire-load estimates for new nets, EST-0027) left the worst
# six as they were. A repeater halfway between the driver and the loads
# that see the slow edge splits the wire. Only the touched nets and their
# neighbours are routed again.

set_thread_count 10
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/7_vt.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
read_spef -corner slow $build/7_vt.spef
read_spef -corner fast $build/7_vt.spef
set ::clock_tree_built 1
read_sdc constraints/stx_top.common.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R */DFFHQx4* */SDF* */ICG*}]
source flow/common/eco.tcl
source flow/common/vt_eco.tcl

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $reports/8_eco_summary.txt w]
proc record_stage {stage} {
    global summary slow fast
    puts $summary [format "%-12s setup WNS %7.1f TNS %9.1f  hold WNS slow %6.1f fast %6.1f ps  slew over %3d  cells %6d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::max_slew_violation_count] [llength [[ord::get_db_block] getInsts]]]
    flush $summary
}
record_stage routed

# ==========================================================================
# Slew repeaters
# ==========================================================================

# The limit is the cells' 320 ps. Pins within 10% of it are taken too,
# since the new routes of a touched net differ from the old ones.
set slew_limit  320
set slew_target [expr {0.9 * $slew_limit}]
set repeater    BUFx6f_ASAP7_75t_SL

# Load pins over a slew, grouped by net: a dict of net name to pins.
proc eco_slew_loads {slew} {
    global slew_limit
    set_max_transition $slew [current_design]
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set_max_transition $slew_limit [current_design]
    set loads [dict create]
    set lines 0
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        incr lines
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco: no pin $name in the slew report"
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend loads $net $name
    }
    puts "eco: $lines pins over [format %.0f $slew] ps on [dict size $loads] nets"
    return $loads
}

# Centre of a pin's instance, in microns.
proc eco_pin_centre {pin} {
    set block [ord::get_db_block]
    set name  [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        # The database keeps bus-bit brackets of register names escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set repeaters 0
for {set round 0} {$round < 3} {incr round} {
    set loads [eco_slew_loads $slew_target]
    if {[dict size $loads] == 0} {
        break
    }
    set before [eco_snapshot]
    global_route -start_incremental
    dict for {net pins} $loads {
        set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            # A net driven by a port or by a tile output has no cell driver
            # in the top's database to measure from.
            puts "eco: net $net has [llength $drivers] cell drivers, left as it is"
            continue
        }
        lassign [eco_pin_centre [get_full_name $drivers]] dx dy
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [eco_pin_centre $pin] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set lx [expr {$sx / [llength $pins]}]
        set ly [expr {$sy / [llength $pins]}]
        set mx [expr {($dx + $lx) / 2.0}]
        set my [expr {($dy + $ly) / 2.0}]
        set name eco_slew${round}_${repeaters}_
        insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell $repeater \
            -location [list $mx $my] -buffer_name $name -net_name ${name}out
        # insert_buffer appends a number to the given names.
        set cell   [get_cells ${name}*]
        set placed [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation]
        puts [format "eco: %s on %s, driver (%.1f %.1f), %d loads at (%.1f %.1f), repeater at (%.1f %.1f) dbu %s" \
                  $name $net $dx $dy [llength $pins] $lx $ly $mx $my $placed]
        incr repeaters
    }
    eco_legalize_and_reroute $before $reports/8_eco_drc_$round.rpt

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $build/8_eco.spef
    read_spef -corner slow $build/8_eco.spef
    read_spef -corner fast $build/8_eco.spef
    record_stage "repeat $round"
}
puts "eco: $repeaters repeaters"

# ==========================================================================
# Threshold swaps
# ==========================================================================

vt_close $slow $fast
check_antennas -report_file $reports/8_eco_antennas.txt
write_db $build/8_eco.odb

# ==========================================================================
# Extracted figures
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
record_stage extracted
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/8_eco_setup_func.txt
report_check_types -max_slew -violators > $reports/8_eco_slew.txt

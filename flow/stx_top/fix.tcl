# ==========================================================================
# fix.tcl: repeaters on the routed top's long critical wires
# ==========================================================================

set_thread_count 8
set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/7_vt.odb
set corner_vts {LVT RVT SLVT}
source flow/stx_top/libraries.tcl
source flow/common/corners.tcl
read_spef -corner slow $build/7_vt.spef
read_spef -corner fast $build/7_vt.spef
set ::clock_tree_built 1
read_sdc constraints/stx_top.common.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [open $reports/7_fix_summary.txt w]
proc record_stage {stage} {
    global summary slow fast
    puts $summary [format "%-10s setup WNS %7.1f TNS %9.1f  hold WNS slow %6.1f fast %6.1f ps  slew over %3d  cells %6d" \
        $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::max_slew_violation_count] [llength [[ord::get_db_block] getInsts]]]
    flush $summary
}
record_stage vt

# ==========================================================================
# Wires to split
# ==========================================================================

# The ECO stage's reroute left single wires of up to 240 ps on M2 and M3
# (a prefix macro's read pin to the west half of the hub), which the
# global routes that its repair read did not show. Each wire of over
# 35 ps on a path with under 10 ps of slack, and each wire whose far end
# is over the slew limit, gets a repeater halfway along.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set splits [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 10 -sort_by_slack] {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            lassign $previous driver driver_arrival
            if {$arrival - $driver_arrival > 35.0} {
                dict set splits [get_full_name $pin] [get_full_name $driver]
            }
        }
        if {[get_property $pin direction] eq "output"} {
            set previous [list $pin $arrival]
        } else {
            set previous ""
        }
    }
}
unset_case_analysis [get_ports {scan_en scan_mode}]

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set load [get_pins $name]
        if {[get_property $load direction] ne "input"} {
            continue
        }
        set net    [get_nets -of_objects $load]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        dict set splits $name [get_full_name $driver]
    }
}

# ---- tile inputs
# The tile's views set no slew limit on its inputs, so neither the repair
# stages nor sign-off's electrical check see the edge at a tile pin. They
# are reported after the split below, against the cells' own 320 ps. A
# split of the 496 inputs over it on run P4 took 11,941 nets into the
# reroute, and the router stopped twice on pins without access point.
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == stx_tile" *] \
                     -filter "direction == input"]

# ==========================================================================
# Repeaters
# ==========================================================================

source flow/common/eco.tcl
set before [eco_snapshot]
global_route -start_incremental

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getBBox]
    }
}
proc pin_location {name} {
    global dbu
    lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc inside_block {x y} {
    global blocks dbu
    foreach box $blocks {
        if {$x * $dbu > [$box xMin] - 3 * $dbu && $x * $dbu < [$box xMax] + 3 * $dbu &&
            $y * $dbu > [$box yMin] - 3 * $dbu && $y * $dbu < [$box yMax] + 3 * $dbu} {
            return 1
        }
    }
    return 0
}

# A macro's read pin is modelled with a fixed delay, and the delay
# calculator then puts most of the long wire's charge into the wire's own
# delay (240 ps for 62 fF): such a net gets a buffer 3.5 um from the pin,
# which drives every load. Elsewhere a repeater that would fall on the prefix
# array moves along x, either way, until it is 3 um clear of every block,
# beyond the 2 um within which the reroute takes every net of a
# neighbour. Where even the better of the two leaves over 80% of the
# length on one side (a wire across the whole array), the wire is left.
set count 0
set buffered {}
dict for {load driver} $splits {
    lassign [pin_location $load] load_x load_y
    lassign [pin_location $driver] driver_x driver_y
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]]
    if {[[$driver_inst getMaster] isBlock]} {
        if {$driver in $buffered} {
            continue
        }
        lappend buffered $driver
        set edge [$driver_inst getBBox]
        if {$driver_x * $dbu < ([$edge xMin] + [$edge xMax]) / 2} {
            set x [expr {$driver_x - 3.5}]
        } else {
            set x [expr {$driver_x + 3.5}]
        }
        incr count
        set net [get_nets -of_objects [get_pins $driver]]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net -location [list $x $driver_y] \
            -buffer_name fix_repeater_$count -net_name fix_net_$count
        puts [format "fix: buffer %d at (%.2f, %.2f) on the read pin %s" $count $x $driver_y $driver]
        continue
    }
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set y [expr {($load_y + $driver_y) / 2.0}]
    set best ""
    foreach step {0.5 -0.5} {
        set x [expr {($load_x + $driver_x) / 2.0}]
        while {[inside_block $x $y]} {
            set x [expr {$x + $step}]
        }
        set longer [expr {max(abs($x - $driver_x) + abs($y - $driver_y), abs($load_x - $x) + abs($load_y - $y))}]
        if {$best eq "" || $longer < [lindex $best 1]} {
            set best [list $x $longer]
        }
    }
    lassign $best x longer
    if {$longer > 0.8 * $length} {
        puts [format "fix: no room to split %s to %s (%.1f um)" $driver $load $length]
        continue
    }
    incr count
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins $load] \
        -location [list $x $y] -buffer_name fix_repeater_$count -net_name fix_net_$count
    puts [format "fix: repeater %d at (%.2f, %.2f) from %s (%.1f, %.1f) to %s (%.1f, %.1f)" \
              $count $x $y $driver $driver_x $driver_y $load $load_x $load_y]
}
puts "fix: $count repeaters"
if {[info exists ::env(FIX_PLAN_ONLY)]} {
    exit
}
# ---- legalize and reroute
# New cells keep a site clear of their neighbours, so that no old pin
# loses its access points to them.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
eco_legalize_and_reroute $before $reports/7_fix_drc.rpt
check_antennas -report_file $reports/7_fix_antennas.txt
write_db $build/7_fix.odb

# ==========================================================================
# Extracted figures
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_fix.spef
read_spef -corner slow $build/7_fix.spef
read_spef -corner fast $build/7_fix.spef
record_stage fix
set_case_analysis 0 [get_ports {scan_en scan_mode}]
record_stage func
close $summary
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_fix_setup_func.txt
unset_case_analysis [get_ports {scan_en scan_mode}]
report_checks -scenes fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/7_fix_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_fix_electrical.txt

# ---- tile inputs after the split
set handle [open $reports/7_fix_tile_inputs.txt w]
set over 0
foreach load $tile_inputs {
    set slew [get_property $load slew_max]
    if {$slew > 320.0} {
        puts $handle [format "%-32s %7.1f ps" [get_full_name $load] $slew]
        incr over
    }
}
puts $handle "tile inputs over 320 ps: $over of [llength $tile_inputs]"
close $handle

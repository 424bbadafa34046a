# ==========================================================================
# vt_eco.tcl: threshold swaps on a routed database
# ==========================================================================

# ASAP7 draws each cell alike in every threshold flavour, so a swap moves
# no pin and needs no new routing, only a new stream.

# Flops keep their flavour, except that a hold repair may slow a launching
# scan flop to RVT.
proc vt_master {inst flavour {flops 0}} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem current] || $current eq $flavour} {
        return ""
    }
    if {[regexp {^(DFF|ICG|TAPCELL|FILLER|DECAP)} $name]} {
        return ""
    }
    if {[regexp {^SDF} $name] && !($flops && $flavour eq "R")} {
        return ""
    }
    return [[ord::get_db] findMaster $stem$flavour]
}

proc vt_swap {inst flavour {flops 0}} {
    set master [vt_master $inst $flavour $flops]
    if {$master eq "" || $master eq "NULL"} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    return 1
}

# Instances along a path, from its endpoint back to its startpoint.
proc vt_instances_on {path} {
    set block [ord::get_db_block]
    set insts {}
    foreach pin [[$path path] pins] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && $inst ni $insts} {
            lappend insts $inst
        }
    }
    return $insts
}

# Data-path instances of a hold path, from its endpoint back to the
# launching flop. Clock buffers are left alone, since a slower leaf moves
# the capture edge of every flop on it.
proc vt_data_instances_on {path} {
    set block [ord::get_db_block]
    set start [get_full_name [get_property $path startpoint]]
    set insts {}
    foreach pin [[$path path] pins] {
        if {![get_property $pin is_port]} {
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                # The database keeps bus-bit brackets of register names escaped.
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst ne "NULL" && $inst ni $insts} {
                lappend insts $inst
            }
        }
        if {[get_full_name $pin] eq $start} {
            break
        }
    }
    return $insts
}

# Drivers of the nets whose loads see a slew over the limit go to SLVT.
proc vt_fix_slew {} {
    set block [ord::get_db_block]
    set swapped 0
    tee -variable report -quiet {report_check_types -max_slew -violators}
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$inst ne "NULL"} {
                incr swapped [vt_swap $inst SL]
            }
        }
    }
    return $swapped
}

# Cells on the worst failing setup paths go to SLVT.
proc vt_fix_setup {scene paths} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count $paths \
                      -endpoint_path_count 1 -slack_max 0] {
        foreach inst [vt_instances_on $path] {
            incr swapped [vt_swap $inst SL]
        }
    }
    return $swapped
}

# On failing hold paths, one cell at a time goes to RVT, from the endpoint
# back, and is swapped back if that costs setup at the slow corner. The
# endpoints are listed first and each path is found again by name: a path
# found before a swap is not valid after it (run C3 stopped in
# get_property on such a path).
proc vt_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    return $pin
}

# Hold is mended to a margin of 5 ps where this session's timing and
# sign-off's can differ. A path into a tile is judged on the tile's early
# view, which flat timing of both levels found 2.4 ps optimistic (run C5),
# and a path from an input port counts from a budget that sign-off read
# at least 2.6 ps tighter than this session (run C7). The launching flop of such a
# path may go to RVT.
set vt_hold_margin 5.0

proc vt_hold_target {path} {
    global vt_hold_margin
    set endpoint [get_property $path endpoint]
    if {[get_property [get_cells -of_objects $endpoint] ref_name] eq "stx_tile"
        || [get_property [get_property $path startpoint] is_port]} {
        return $vt_hold_margin
    }
    return 0
}

proc vt_fix_hold {fast slow margin} {
    global vt_hold_margin
    set swapped 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $vt_hold_margin] {
        set target [vt_hold_target $path]
        if {[get_property $path slack] < $target} {
            lappend endpoints [get_full_name [get_property $path endpoint]] $target
        }
    }
    foreach {name target} $endpoints {
        set paths [find_timing_paths -path_delay min -scenes $fast -to [vt_endpoint $name] \
                       -endpoint_path_count 1 -slack_max $target]
        if {[llength $paths] == 0} {
            continue
        }
        set insts [vt_data_instances_on [lindex $paths 0]]
        foreach inst $insts {
            if {[get_property [vt_endpoint $name] slack_min] >= $target} {
                break
            }
            set old [[$inst getMaster] getName]
            set launching [expr {$target > 0 && $inst eq [lindex $insts end]}]
            if {![vt_swap $inst R $launching]} {
                continue
            }
            if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $margin} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
                continue
            }
            incr swapped
        }
    }
    return $swapped
}

# Setup swaps with scan_en low, which takes in the reset bypass of test
# mode, then slew, then hold at either corner. The caller's record_stage
# logs each round.
proc vt_close {slow fast} {
    set_case_analysis 0 [get_ports scan_en]
    for {set round 0} {$round < 6} {incr round} {
        set swaps [vt_fix_setup $slow 100]
        record_stage "setup $round"
        if {$swaps == 0} {
            break
        }
    }
    unset_case_analysis [get_ports scan_en]
    for {set round 0} {$round < 3} {incr round} {
        set swaps [vt_fix_slew]
        record_stage "slew $round"
        if {$swaps == 0} {
            break
        }
    }
    vt_fix_hold $fast $slow 0
    vt_fix_hold $slow $slow 0
    record_stage hold
}

# ==========================================================================
# eco.tcl: legalize and reroute the cells an ECO touched
# ==========================================================================

# Names, masters and placement states of every instance before the ECO.
proc eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $before
}

# Only new and resized cells may move, so every other cell is locked while
# they are legalized. The wires of every net on a changed cell go, and the
# router draws them again from the incremental global routes.
proc eco_legalize_and_reroute {before drc_report} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    puts "eco: [llength $changed] new or resized cells"
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $before $name] 1]
        }
    }

    set touched [dict create]
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to reroute"
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $drc_report \
        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
}

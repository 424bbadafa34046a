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

    # The router finds no access point on the pins of some untouched cells
    # beside the changed ones (DRT-1231), so the nets of every cell within
    # 2 um of a changed cell are rerouted too.
    set dbu    [$block getDbUnitsPerMicron]
    set reach  [expr {2 * $dbu}]
    set bucket [expr {10 * $dbu}]
    set cells  [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend cells [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
    }
    set touched [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
            for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
                if {![dict exists $cells [list $i $j]]} {
                    continue
                }
                foreach near [dict get $cells [list $i $j]] {
                    set other [$near getBBox]
                    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
                        continue
                    }
                    foreach term [$near getITerms] {
                        set net [$term getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                            dict set touched [$net getName] $net
                        }
                    }
                }
            }
        }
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

    # Should a pin still lack an access point (DRT-1231), the router stops.
    # The wires of that pin's net go too, and the router runs again, up to
    # eight times; only then does every signal wire go.
    set log [file rootname $drc_report].log
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        # tee runs its command at the global level, so it gets the values.
        set route [list detailed_route -output_drc $drc_report \
                       -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
        set failed [catch {tee -file $log $route} message]
        if {!$failed} {
            return
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        puts "eco: detailed route stopped ($message) on [expr {[llength $pins] / 2}] pins, attempt $attempt"
        set cleared 0
        foreach {line pin} $pins {
            # The database keeps the escapes of bus-bit names.
            set cut  [string last / $pin]
            set name [string range $pin 0 [expr {$cut - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                puts "eco: no instance $name"
                continue
            }
            # The nets of every cell within 2 um of that pin's cell go, and
            # the reach grows by 2 um with each attempt.
            set reach [expr {2 * $attempt * [$block getDbUnitsPerMicron]}]
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $reach}]
            set y0 [expr {[$box yMin] - $reach}]
            set x1 [expr {[$box xMax] + $reach}]
            set y1 [expr {[$box yMax] + $reach}]
            foreach near [$block getInsts] {
                set other [$near getBBox]
                if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
                    continue
                }
                foreach term [$near getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr cleared
                    }
                }
            }
            puts "eco: $cleared nets rerouted around $pin"
        }
        if {$cleared == 0} {
            break
        }
    }
    puts "eco: detailed route did not finish, all signal wires are routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report \
        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
}

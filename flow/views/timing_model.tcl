# ==========================================================================
# timing_model.tcl: late and early Liberty views of one block
# ==========================================================================

# write_timing_model leaves set_timing_derate out of every arc, writes one
# clock-to-output arc, the late one, and takes the input checks at one
# slew. Its file is kept as the frame of a late and an early view, whose
# figures are timed again in the caller's session with the derates on.

namespace eval block_views {
    variable slews {5 10 20 40 80 160}
    variable guard 0.25
}

# ---- clocks of the ports
proc block_views::port_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] [get_full_name $clock]
        }
    }
    return $clocks
}

proc block_views::supply {name} {
    set term [[ord::get_db_block] findBTerm $name]
    return [expr {$term ne "NULL" && [$term getSigType] in {POWER GROUND}}]
}

# An unconstrained or false path gives Inf, and its port keeps the
# writer's arcs.
proc block_views::port_slack {port key} {
    set value [get_property $port $key]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return Inf
    }
    return $value
}

proc block_views::slew_index {limit} {
    variable slews
    return [concat [lmap slew $slews {expr {$slew < $limit ? $slew : [continue]}}] $limit]
}

# Each index with the midpoints between its values.
proc block_views::with_midpoints {index} {
    set points [lrange $index 0 0]
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
        lappend points [expr {($low + $high) / 2.0}] $high
    }
    return $points
}

# Figures at the index points, raised (upper) or lowered (lower) so that
# the straight line between two points is no better than the figure
# timed at their midpoint: the timer interpolates linearly and the
# figures are not linear in slew or load. Each figure then moves by a
# further guard of 0.25 ps, which covers the rounding between this session
# and the parent's and the curvature between an index point and a
# midpoint. With 0.1 ps, the final tile's early view at FF (run T6) gave
# cand_data[30] an output hold 0.004 ps better than its netlist, which
# make views-check failed; with 0.25 ps every port of that view passed.
proc block_views::envelope {values bound} {
    variable guard
    set sign [expr {$bound eq "upper" ? 1.0 : -1.0}]
    set ends [lmap index [lsearch -all $values *] {
        expr {$index % 2 ? [continue] : [lindex $values $index]}
    }]
    set shift [lrepeat [llength $ends] 0.0]
    for {set index 0} {$index < [llength $ends] - 1} {incr index} {
        set low    [lindex $ends $index]
        set high   [lindex $ends $index+1]
        set middle [lindex $values [expr {2 * $index + 1}]]
        set excess [expr {$sign * ($middle - ($low + $high) / 2.0)}]
        foreach side [list $index [expr {$index + 1}]] {
            lset shift $side [expr {max([lindex $shift $side], $excess)}]
        }
    }
    return [lmap end $ends step $shift {expr {$end + $sign * ($step + $guard)}}]
}

proc block_views::numbers {values} {
    set words {}
    foreach value $values {
        lappend words [format %.5f $value]
    }
    return [join $words ", "]
}

# ==========================================================================
# Frame of the written model
# ==========================================================================

# Each pin group of the cell as a list of {name direction first
# capacitance groups clock}, where first is the index of its opening line,
# capacitance that of its capacitance line, each timing group is
# {type related first last} by line index and clock is 1 on a clock pin.
proc block_views::read_frame {lines} {
    set pins {}
    set depth 0
    set pin {}
    set group {}
    set index 0
    foreach line $lines {
        set trimmed [string trim $line]
        if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $trimmed -> name]} {
            set pin [dict create name $name direction {} capacitance {} first $index groups {} depth $depth clock 0]
        } elseif {$pin ne "" && $group eq "" && [regexp {^timing\s*\(\s*\)\s*\{$} $trimmed]} {
            set group [dict create type {} related {} first $index depth $depth]
        } elseif {$pin ne "" && $group eq "" && [regexp {^direction\s*:\s*(\w+)} $trimmed -> direction]} {
            dict set pin direction $direction
        } elseif {$pin ne "" && $group eq "" && [regexp {^capacitance\s*:} $trimmed]} {
            dict set pin capacitance $index
        } elseif {$pin ne "" && $group eq "" && [regexp {^clock\s*:\s*true} $trimmed]} {
            dict set pin clock 1
        } elseif {$group ne "" && [regexp {^timing_type\s*:\s*(\w+)} $trimmed -> type]} {
            dict set group type $type
        } elseif {$group ne "" && [regexp {^related_pin\s*:\s*"?([^";]+)"?} $trimmed -> related]} {
            dict set group related $related
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$group ne "" && $depth == [dict get $group depth]} {
            dict lappend pin groups [list [dict get $group type] [dict get $group related] \
                                         [dict get $group first] $index]
            set group {}
        }
        if {$pin ne "" && $depth == [dict get $pin depth]} {
            lappend pins [list [dict get $pin name] [dict get $pin direction] \
                              [dict get $pin first] [dict get $pin capacitance] [dict get $pin groups] \
                              [dict get $pin clock]]
            set pin {}
        }
        incr index
    }
    if {$depth != 0 || $pin ne ""} {
        error "unbalanced braces in the written model"
    }
    return $pins
}

proc block_views::template_loads {lines} {
    foreach line $lines {
        if {[regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> values]} {
            return [split [string map {" " ""} $values] ,]
        }
    }
    error "no load index in the written model"
}

# ==========================================================================
# Figures with the derates on
# ==========================================================================

# Port delays of 0 against the clock at its port and no uncertainty, so
# that each slack is the block's own share of the port path.
proc block_views::measure {inputs outputs pins limit loads late_factor early_factor parasitics} {
    set clock_of [port_clocks]
    set figures {}

    # ---- input loads
    # The late view gives each input its larger load of the two edges with
    # the whole wire to the first cells. The early view gives the smaller
    # with half the wire, about what a driver sees through the wire's
    # resistance, so that the driver is not slower than in the netlist.
    foreach pin $pins {
        lassign $pin name direction
        if {$direction ne "input" || [supply $name]} {
            continue
        }
        set term [[sta::get_port_pin [get_ports $name]] term]
        set net  [expr {$term eq "NULL" ? "NULL" : [$term net]}]
        foreach side {late early} bound {max min} {
            set value 0.0
            if {$net ne "NULL"} {
                set total [expr {[$net capacitance [sta::cmd_scene] $bound] * 1e15}]
                set cells [expr {[$net pin_capacitance [sta::cmd_scene] $bound] * 1e15}]
                set value [expr {$side eq "late" ? $total : ($total + $cells) / 2.0}]
            }
            dict set figures "$name $side capacitance" [list $value]
        }
    }

    foreach {port arcs} [concat $inputs $outputs] {
        if {![dict exists $clock_of [lindex $arcs 0]]} {
            error "no clock on [lindex $arcs 0]"
        }
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]
    foreach {port arcs} $inputs {
        set object [get_ports $port]
        unset_input_delay $object
        set_input_delay 0 -clock [dict get $clock_of [lindex $arcs 0]] $object
    }
    foreach {port arcs} $outputs {
        set object [get_ports $port]
        unset_output_delay $object
        set_output_delay 0 -clock [dict get $clock_of [lindex $arcs 0]] $object
    }

    # ---- input checks by slew
    # A driving cell would take the place of the slew set here.
    set input_ports [get_ports [dict keys $inputs]]
    foreach slew [with_midpoints [slew_index $limit]] {
        set_input_transition $slew $input_ports
        foreach port $input_ports {
            if {abs([get_property $port slew_max] - $slew) > 0.01} {
                error "[get_full_name $port]: slew [get_property $port slew_max] ps where $slew ps is set"
            }
        }
        foreach {port arcs} $inputs {
            lassign $arcs clock_port kinds
            set object [get_ports $port]
            set period [get_property [get_clocks [dict get $clock_of $clock_port]] period]
            foreach edge {rise fall} {
                if {"setup" in $kinds} {
                    dict lappend figures "$port setup $edge" \
                        [expr {$period - [port_slack $object slack_max_$edge]}]
                }
                if {"hold" in $kinds} {
                    dict lappend figures "$port hold $edge" \
                        [expr {-[port_slack $object slack_min_$edge]}]
                }
            }
        }
    }
    set_input_transition 0 $input_ports

    # ---- output arcs by load
    # The parasitics are read again after each load, since a net's reduced
    # model does not follow a later set_load.
    set output_ports [get_ports [dict keys $outputs]]
    foreach load [with_midpoints $loads] {
        set_load $load $output_ports
        uplevel #0 $parasitics
        foreach {port arcs} $outputs {
            set object [get_ports $port]
            set period [get_property [get_clocks [dict get $clock_of [lindex $arcs 0]]] period]
            foreach edge {rise fall} {
                dict lappend figures "$port late $edge" \
                    [expr {($period - [port_slack $object slack_max_$edge]) / $late_factor}]
                dict lappend figures "$port early $edge" \
                    [expr {[port_slack $object slack_min_$edge] / $early_factor}]
                dict lappend figures "$port late slew $edge" [get_property $object slew_max_$edge]
                dict lappend figures "$port early slew $edge" [get_property $object slew_min_$edge]
            }
        }
    }

    # ---- ports without a timed path
    set untimed {}
    dict for {key values} $figures {
        foreach value $values {
            if {$value in {Inf -Inf}} {
                dict set untimed [lindex $key 0] 1
            }
        }
    }
    foreach port [dict keys $untimed] {
        puts "block_views: $port keeps the written arcs (no path timed)"
        foreach key [dict keys $figures] {
            if {[lindex $key 0] eq $port && [lindex $key end] ne "capacitance"} {
                dict unset figures $key
            }
        }
    }

    # ---- bounds at the index points
    dict for {key values} $figures {
        if {[lindex $key end] eq "capacitance"} {
            continue
        }
        dict set figures $key [envelope $values [expr {[lindex $key 1] eq "early" ? "lower" : "upper"}]]
    }
    return $figures
}

# ==========================================================================
# Views
# ==========================================================================

proc block_views::timing_group {indent lines} {
    set text {}
    foreach line $lines {
        lappend text "$indent$line"
    }
    return $text
}

proc block_views::check_group {port related type figures indices} {
    set kind [dict get {setup_rising setup hold_rising hold} $type]
    set text [list "timing() {" "  related_pin : \"$related\";" "  timing_type : $type;"]
    foreach edge {rise fall} {
        lappend text "  ${edge}_constraint(block_views_slew) {" \
                     "    index_1(\"[numbers $indices]\");" \
                     "    values(\"[numbers [dict get $figures "$port $kind $edge"]]\");" \
                     "  }"
    }
    lappend text "}"
    return $text
}

proc block_views::edge_group {port related side figures loads} {
    set text [list "timing() {" "  related_pin : \"$related\";" "  timing_type : rising_edge;"]
    foreach edge {rise fall} {
        lappend text "  cell_${edge}(block_views_load) {" \
                     "    index_1(\"[numbers $loads]\");" \
                     "    values(\"[numbers [dict get $figures "$port $side $edge"]]\");" \
                     "  }" \
                     "  ${edge}_transition(block_views_load) {" \
                     "    index_1(\"[numbers $loads]\");" \
                     "    values(\"[numbers [dict get $figures "$port $side slew $edge"]]\");" \
                     "  }"
    }
    lappend text "}"
    return $text
}

proc block_views::write_view {path library lines pins figures side limit clock_limit capacitance loads generator} {
    set indices [slew_index $limit]
    set replace {}
    set insert {}
    foreach pin $pins {
        lassign $pin name direction first capacitance_line groups clock
        regexp {^(\s*)} [lindex $lines $first] -> indent
        if {[supply $name]} {
            continue
        }
        if {$direction eq "input"} {
            set value [expr {$clock ? $clock_limit : $limit}]
            dict set insert $first [list "$indent  max_transition : [format %.1f $value];"]
            if {$capacitance_line ne ""} {
                set value [lindex [dict get $figures "$name $side capacitance"] 0]
                dict set replace $capacitance_line [list $capacitance_line \
                    [list "$indent  capacitance : [format %.5f $value];"]]
            }
        } elseif {$direction eq "output"} {
            dict set insert $first [list "$indent  max_capacitance : [format %.1f $capacitance];"]
            # The output tables count the load outside the block alone, so
            # the pin adds none of its own.
            if {$capacitance_line ne ""} {
                dict set replace $capacitance_line [list $capacitance_line \
                    [list "$indent  capacitance : 0.00000;"]]
            }
        }
        foreach group $groups {
            lassign $group type related group_first group_last
            set kind [string map {_rising {}} $type]
            if {[dict exists $figures "$name $kind rise"] && $type in {setup_rising hold_rising}} {
                dict set replace $group_first [list $group_last \
                    [timing_group "$indent  " [check_group $name $related $type $figures $indices]]]
            } elseif {[dict exists $figures "$name late rise"] && $type eq "rising_edge"} {
                dict set replace $group_first [list $group_last \
                    [timing_group "$indent  " [edge_group $name $related $side $figures $loads]]]
            }
        }
    }

    set output {}
    set templates 0
    set index 0
    while {$index < [llength $lines]} {
        set line [lindex $lines $index]
        if {[dict exists $replace $index]} {
            lassign [dict get $replace $index] last text
            lappend output {*}$text
            set index [expr {$last + 1}]
            continue
        }
        if {[regexp {^library\s*\(} [string trim $line]]} {
            set line "library ($library) \{"
        }
        lappend output $line
        if {[regexp {^\s*comment\s*:} $line]} {
            set output [lreplace $output end end "  comment : \"Generated by $generator from write_timing_model\";"]
        }
        if {!$templates && [regexp {^\s*lu_table_template\s*\(} $line]} {
            set templates 1
            # The templates go before the first one the writer made.
            set output [linsert $output end-1 \
                "  lu_table_template(block_views_slew) \{" \
                "    variable_1 : constrained_pin_transition;" \
                "    index_1(\"[numbers $indices]\");" \
                "  \}" \
                "  lu_table_template(block_views_load) \{" \
                "    variable_1 : total_output_net_capacitance;" \
                "    index_1(\"[numbers $loads]\");" \
                "  \}"]
        }
        if {[dict exists $insert $index]} {
            lappend output {*}[dict get $insert $index]
        }
        incr index
    }

    if {!$templates} {
        error "no table template in the written model"
    }

    set part $path.part
    set handle [open $part w]
    puts $handle [join $output \n]
    close $handle
    file rename -force $part $path
}

# ==========================================================================
# Entry
# ==========================================================================

# limit is the max_transition of every data input and the top of the
# check tables (ps), clock_limit that of every clock input (ps) and
# capacitance the max_capacitance of every output (fF).
# late_factor and early_factor are the derates that the parent applies to
# the block's cell, and parasitics the command that annotates the wires.
proc block_views::write {cell library late early limit clock_limit capacitance late_factor early_factor parasitics generator} {
    set raw $late.raw
    write_timing_model -library_name $library -cell_name $cell $raw
    set handle [open $raw]
    set lines [split [read $handle] \n]
    close $handle
    file delete $raw

    set pins  [read_frame $lines]
    set loads [template_loads $lines]

    # Inputs with a setup and a hold check and outputs with clock-to-output
    # arcs alone get new figures. All others keep the writer's, among them
    # the reset inputs, which have no hold check.
    set inputs {}
    set outputs {}
    foreach pin $pins {
        lassign $pin name direction first capacitance_line groups
        set types   [lsort -unique [lmap group $groups {lindex $group 0}]]
        set related [lsort -unique [lmap group $groups {lindex $group 1}]]
        if {![llength [lsearch -all -inline -not -regexp $types {_clock_tree_path$}]]} {
            continue
        }
        if {[llength $related] != 1} {
            puts "block_views: $name keeps the written arcs (arcs from [join $related {, }])"
        } elseif {$direction eq "input" && $types eq {hold_rising setup_rising}} {
            dict set inputs $name [list $related [string map {_rising {}} $types]]
        } elseif {$direction eq "output" && $types eq "rising_edge"} {
            dict set outputs $name [list $related {}]
        } else {
            puts "block_views: $name keeps the written arcs ([join $types {, }])"
        }
    }
    puts "block_views: [dict size $inputs] inputs and [dict size $outputs] outputs timed with derates"

    set figures [measure $inputs $outputs $pins $limit $loads $late_factor $early_factor $parasitics]
    write_view $late  $library       $lines $pins $figures late  $limit $clock_limit $capacitance $loads $generator
    write_view $early ${library}_early $lines $pins $figures early $limit $clock_limit $capacitance $loads $generator
}

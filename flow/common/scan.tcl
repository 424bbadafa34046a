# ==========================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ==========================================================================

# ---- swap
# Replaces every DFFHQNxN that the clock reaches with its SDFHxN twin. The
# twin has two more pins, so dbInst swapMaster refuses it: the flop is
# rebuilt under the same name, place and orientation instead. Returns the
# new instances.
proc scan_swap_flops {clock} {
    set db      [ord::get_db]
    set block   [ord::get_db_block]
    set swapped {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive vt]} {
            continue
        }
        set twin   [$db findMaster SDFHx${drive}_$vt]
        set name   [$inst getName]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
                dict set nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        lappend swapped $inst
    }
    return $swapped
}

# ---- order
# Splits the flops by height into bands of equal count, one a chain from
# south to north. Each chain runs east through the lower half of its band
# and back west through the upper half, in columns of the given width that
# alternate up and down, so it starts and ends on the west side.
proc scan_order {flops chains column_width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column [expr {round($column_width * $dbu)}]
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [list $x $y $inst]
    }
    set points [lsort -integer -index 1 $points]
    set total  [llength $points]
    set order  {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $points [expr {$chain * $total / $chains}] \
                      [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $band] / 2}]
        set path {}
        foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] \
                direction {1 -1} {
            set keyed {}
            foreach point $part {
                lassign $point x y inst
                set index [expr {$x / $column}]
                set rank  [expr {$direction * $index}]
                set along [expr {($index % 2 == 0) == ($direction > 0) ? $y : -$y}]
                lappend keyed [list $rank $along $inst]
            }
            foreach point [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
                lappend path [lindex $point 2]
            }
        }
        lappend order $path
    }
    return $order
}

# ---- stitch
# Joins each chain from its scan_in port through SI and QN to its scan_out
# port, and ties every SE to the enable port. SDFH has only QN, so each
# flop inverts the shifted value: a chain of odd length ends in an
# inverter and one of even length in a buffer, so that every chain passes
# its input through unchanged. The tie cells that held the outputs low in
# the RTL are removed.
proc scan_stitch {order enable_port in_ports out_ports buffer_master inverter_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    foreach path $order {
        foreach inst $path {
            [$inst findITerm SE] connect $enable
        }
    }

    foreach path $order in_port $in_ports out_port $out_ports {
        set term [$block findBTerm $in_port]
        set net  [$term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $in_port]
            $term connect $net
        }
        foreach inst $path {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }

        set term    [$block findBTerm $out_port]
        set old     [$term getNet]
        if {$old ne "NULL"} {
            $term disconnect
            set ties {}
            foreach pin [$old getITerms] {
                if {![$pin isOutputSignal] || ![regexp {^TIE} [[[$pin getInst] getMaster] getName]]} {
                    set ties {}
                    break
                }
                lappend ties [$pin getInst]
            }
            if {[llength $ties] && ![llength [$old getBTerms]]} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old
            }
        }
        set base    [regsub -all {\W+} [string trimright $out_port \]] _]
        set out_net [odb::dbNet_create $block ${base}_scan]
        $term connect $out_net

        set last   [lindex $path end]
        set master [expr {[llength $path] % 2 ? $inverter_master : $buffer_master}]
        set cell   [odb::dbInst_create $block [$db findMaster $master] ${base}_drive]
        lassign [$last getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus [$last getPlacementStatus]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out_net
    }
}

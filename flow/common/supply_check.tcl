# ==========================================================================
# supply_check.tcl: every supply terminal of every instance on a supply net
# ==========================================================================
# check_supplies LOG: writes one line per instance terminal whose master
# pin is POWER or GROUND and that is on no net, or on a net that is not a
# supply net, and fails the stage when there is any. The count of supply
# terminals read goes to the log, so that a block with none fails too.

proc check_supplies {log} {
    set block [ord::get_db_block]
    set fh [open $log w]
    set checked 0
    set bad 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            incr checked
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                puts $fh "unconnected [$inst getName]/[[$iterm getMTerm] getName] $type"
                incr bad
            } elseif {[$net getSigType] ne $type} {
                puts $fh "wrong-net [$inst getName]/[[$iterm getMTerm] getName] $type on [$net getName] ([$net getSigType])"
                incr bad
            }
        }
    }
    puts $fh "supply terminals $checked, unconnected or on a wrong net $bad"
    close $fh
    if {$checked == 0} {
        error "supply check: no supply terminal found"
    }
    if {$bad > 0} {
        error "supply check: $bad of $checked supply terminals unconnected or on a wrong net, see $log"
    }
    puts "supply check: $checked supply terminals, all on their supply nets"
}

# ==========================================================================
# sdc_figures.tcl: slack of one top mode by group and port
# ==========================================================================

# VIEWS_SDC is the mode's constraint file, either the sourced original or
# a standalone copy. With VIEWS_PINS set, the session also lists the
# register clock pins that the port budgets were counted from.
set views_corners {slow fast}
source flow/views/load_top.tcl

# ---- constraints
# Every warning raised while the file is read fails the session, because
# a pattern that matches nothing is a constraint that binds nothing.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::views_sta_warn
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "$id $message"
    ::sta::views_sta_warn $id $message
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename ::sta::sta_warn {}
rename ::sta::views_sta_warn ::sta::sta_warn
if {[llength $sdc_warnings]} {
    error "[llength $sdc_warnings] warnings from $::env(VIEWS_SDC), first [lindex $sdc_warnings 0]"
}

# The budgets ask for clock arrivals while the file is read, after which a
# net's reduced model no longer follows a load set later.
read_parasitics

# ---- reference pins
if {[info exists ::env(VIEWS_PINS)]} {
    set handle [open $::env(VIEWS_PINS) w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        puts $handle "$clock\t[get_full_name $::clock_arrival::chosen($key)]"
    }
    close $handle
}

# ==========================================================================
# Figures
# ==========================================================================

proc slack_of {ends} {
    if {![llength $ends]} {
        return none
    }
    format %.4f [expr {[[lindex $ends 0] slack] * 1e12}]
}

set handle [open $::env(VIEWS_FIGURES) w]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach scene $views_corners {
    foreach delay {max min} {
        puts $handle "worst\t$scene\t$delay\t-\t[slack_of [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]]"
        foreach group $groups {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] -group_path_count 1]
            puts $handle "group\t$scene\t$delay\t$group\t[slack_of $ends]"
        }
        foreach port [all_inputs -no_clocks] {
            set ends [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1]
            puts $handle "from\t$scene\t$delay\t[get_full_name $port]\t[slack_of $ends]"
        }
        foreach port [all_outputs] {
            set ends [find_timing_paths -to $port -path_delay $delay -scenes $scene -group_path_count 1]
            puts $handle "to\t$scene\t$delay\t[get_full_name $port]\t[slack_of $ends]"
        }
    }
}
puts $handle end
close $handle

# ==========================================================================
# flat_timing.tcl: top and tile copies timed flat, one corner
# ==========================================================================

# Times in the summary are in ps. Every failed check is written as a line
# "fail NAME TEXT" to summary.tsv, and the session then exits with 1.

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set scope   $::env(FLAT_SCOPE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.tsv w]
set failures 0

proc note {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

proc fail {name text} {
    incr ::failures
    note fail $name $text
    puts "flat_timing: FAIL $name: $text"
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc finish {} {
    note end $::failures
    close $::summary
    exit [expr {$::failures > 0}]
}

note scope $scope
note corner $corner
note mode $mode

# ==========================================================================
# Inputs
# ==========================================================================

set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries  {}
set sequential {}
foreach vt {LVT RVT SLVT} {
    foreach {group stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        set library $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stem
        lappend libraries $library
        if {$group eq "SEQ"} {
            lappend sequential $library
        }
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    lappend libraries $lib_dir/$macro.lib
}

set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set inputs [concat $libraries [list $tile_netlist $tile_spef]]
if {$scope eq "flat"} {
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set top_spef    $::env(FLAT_TOP_SPEF)
    set sdc         constraints/stx_top.$mode.sdc
    lappend inputs $top_netlist $top_spef
} else {
    set sdc constraints/stx_tile.$mode.sdc
}
lappend inputs $sdc

foreach path $inputs {
    note input $path
    if {![file isfile $path]} {
        fail input "$path is missing"
    }
}
if {$failures} {
    finish
}

# ==========================================================================
# Libraries and netlists
# ==========================================================================

# ---- clock gates
# The kit's clock gates pass the clock only "when" ENA or SE is 1, and the
# timer then drops the arc where case analysis holds either at 1 (shift
# mode), leaving the gated registers unclocked. A run-time copy of each
# sequential library without that condition is read in its place.
file mkdir $reports/liberty
foreach library $sequential {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set removed [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    set copy $reports/liberty/[file tail $library]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    note clock_gate_conditions [file tail $library] $removed
    set libraries [lreplace $libraries [lsearch -exact $libraries $library] [lsearch -exact $libraries $library] $copy]
}

# The kit's own note: a timing group from an output port, harmless.
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}

read_verilog $tile_netlist
if {$scope eq "flat"} {
    read_verilog $top_netlist
    link_design stx_top
} else {
    link_design stx_tile
}

# ---- cells without a timing view
# Filler, tap and decap cells have no Liberty view and become empty black
# boxes. Any other cell without a view would leave its paths untimed.
set physical 0
set unviewed {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set cell [get_name [$instance cell]]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        incr physical
    } else {
        dict incr unviewed $cell
    }
}
note physical_cells $physical
dict for {cell count} $unviewed {
    fail view "$count instances of $cell have no timing view"
}

# ---- tile copies
set tiles {}
if {$scope eq "flat"} {
    foreach instance [sta::instance_sorted_children [sta::top_instance]] {
        if {[get_name [$instance cell]] eq "stx_tile"} {
            if {[$instance is_leaf]} {
                fail tiles "[get_full_name $instance] is a leaf cell, not the tile netlist"
            }
            lappend tiles [get_full_name $instance]
        }
    }
    if {![llength $tiles]} {
        fail tiles "no instance of stx_tile in the top netlist"
    }
}
note tiles [llength $tiles] {*}$tiles
if {$failures} {
    finish
}

# ==========================================================================
# Parasitics and constraints
# ==========================================================================

proc read_parasitics {} {
    if {$::scope eq "flat"} {
        read_spef $::top_spef
        foreach tile $::tiles {
            read_spef -path $tile $::tile_spef
        }
    } else {
        read_spef $::tile_spef
    }
}

read_parasitics

# ---- warnings while the constraints are read
# A pattern that matches nothing is a constraint that binds nothing, so
# every warning raised by the SDC is a failure.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::flat_sta_warn
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "$id $message"
    ::sta::flat_sta_warn $id $message
}

# ---- development only
# The placed top has no clock tree yet, so its clocks stay ideal in a
# development run, inside the tiles too.
set ideal [expr {$scope eq "flat" && [info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
if {$ideal} {
    note development ideal_clocks
}

set_operating_conditions -analysis_type on_chip_variation
if {[catch {read_sdc $sdc} message]} {
    fail sdc "$sdc: $message"
}

rename ::sta::sta_warn {}
rename ::sta::flat_sta_warn ::sta::sta_warn
foreach warning $sdc_warnings {
    fail sdc "warning $warning"
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask the timer for clock arrivals, after which a net's
# reduced model no longer follows a load set later. Reading the SPEF again
# brings every load in.
read_parasitics

# ---- stress test
# FLAT_PERIOD_SCALE shortens every clock, keeping its waveform's shape, to
# show that a missed setup fails the check.
if {[info exists ::env(FLAT_PERIOD_SCALE)] && $::env(FLAT_PERIOD_SCALE) != 1} {
    set scale $::env(FLAT_PERIOD_SCALE)
    foreach clock [all_clocks] {
        set period [expr {[get_property $clock period] * $scale}]
        set edges  [lmap edge [$clock waveform] { expr {[sta::time_sta_ui $edge] * $scale} }]
        create_clock -name [get_name $clock] -period $period -waveform $edges [get_property $clock sources]
        note stress "[get_name $clock] period $period"
    }
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Annotation and constraint checks
# ==========================================================================

# ---- parasitics
# Drivers without any load (unread SRAM bits, unused inputs) carry no SPEF
# net and are allowed. A loaded driver without parasitics is a failure.
sta::redirect_file_begin $reports/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set text [read [set handle [open $reports/annotation.rpt]]]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail parasitics "report_parasitic_annotation could not be read"
    set unannotated 0
    set partial 0
}
set floating 0
set loaded {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set port [get_ports -quiet $name]
        if {$port eq ""} continue
        set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
        incr floating
    } else {
        lappend loaded $name
    }
}
note unannotated $unannotated floating $floating partial $partial
if {$partial} {
    fail parasitics "$partial drivers partially annotated"
}
if {[llength $loaded]} {
    fail parasitics "[llength $loaded] loaded pins listed without parasitics, first [lindex $loaded 0]"
}

# ---- constraints
# Every kind that check_setup knows: unconstrained endpoints, unclocked
# registers, registers on several clocks, ports without delays, loops and
# generated clocks.
# An asynchronous reset input has no input delay but a bound from
# set_max_delay, which passes. So does an endpoint that only such a bound
# reaches (in shift mode, registers behind the reset bypass), or one that
# case analysis holds at a constant.
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set handle [open $reports/check_setup.rpt w]
foreach problem $problems {
    set message [lindex $problem 0]
    puts $handle $message
    set open {}
    foreach object [lrange $problem 1 end] {
        set reason ""
        if {[string match "*missing set_input_delay*" $message]} {
            set ends [find_timing_paths -from [get_ports $object] -path_delay max -group_path_count 1]
            if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
                set reason "bounded by set_max_delay"
            }
        } elseif {[string match "*unconstrained endpoints*" $message]} {
            set pin [sta::find_pin $object]
            if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
                set reason "constant [sta::pin_sim_logic_value $pin]"
            } elseif {$pin ne "NULL"} {
                set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
                if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
                    set reason "bounded by set_max_delay"
                }
            }
        }
        if {$reason eq ""} {
            puts $handle "  $object"
            lappend open $object
        } else {
            puts $handle "  $object ($reason)"
        }
    }
    if {[llength $open]} {
        fail constraints "$message ([llength $open] open, first [lindex $open 0])"
    }
}
close $handle
note constraint_problems [llength $problems]

# ==========================================================================
# Slack by path group
# ==========================================================================

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach {check delay} {setup max hold min} {
    foreach group $groups {
        set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
        if {![llength $ends]} continue
        set worst [ps [[lindex $ends 0] slack]]
        set total 0.0
        foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 -slack_max 0] {
            set total [expr {$total + [$end slack]}]
        }
        note group $check $group $worst [ps $total]
        if {$worst < 0} {
            fail slack "$check $group worst $worst ps, total [ps $total] ps"
        }
    }
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 > $reports/$check.rpt
}

# ==========================================================================
# Slew
# ==========================================================================

# The tile's views set no slew limit on its inputs, so neither level's
# own sign-off sees the edge that reaches a tile's first cells. Here every
# pin is held to its cell's limit.
set slew_over [sta::max_slew_violation_count]
note slew $slew_over
if {$slew_over > 0} {
    report_check_types -max_slew -violators > $reports/slew.rpt
    fail slew "$slew_over pins over their limit, see $reports/slew.rpt"
}

# ==========================================================================
# Tile boundary
# ==========================================================================

# Each endpoint's worst path is sorted by where it starts and ends: inside
# one tile, from the top (or another tile) into a tile, out of a tile, or
# within the top. A tile alone calls paths from its ports "into".
proc tile_of {name} {
    if {$::scope eq "tile"} {
        return tile
    }
    if {[regexp {^(u_tile\d+)/} $name -> tile]} {
        return $tile
    }
    return ""
}

proc kind_of {start end} {
    set from [tile_of $start]
    set to   [tile_of $end]
    if {$::scope eq "tile" && [sta::find_pin $start] ne "NULL" && [[sta::find_pin $start] is_top_level_port]} {
        set from ""
    }
    if {$::scope eq "tile" && [sta::find_pin $end] ne "NULL" && [[sta::find_pin $end] is_top_level_port]} {
        set to ""
    }
    if {$from ne "" && $from eq $to} {
        return [list internal $to]
    } elseif {$to ne ""} {
        return [list into $to]
    } elseif {$from ne ""} {
        return [list out $from]
    }
    return [list top ""]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_no_split 0

foreach {check delay} {setup max hold min} {
    array unset nearest
    array unset count
    array unset listed
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [$end slack]
        set start [get_full_name [get_property $end startpoint]]
        lassign [kind_of $start [get_full_name [$end pin]]] kind tile
        incr count($kind)
        lappend listed($kind) [list $slack $end]
        foreach key [list $kind $kind/$tile] {
            if {![info exists nearest($key)] || $slack < [lindex $nearest($key) 0]} {
                set nearest($key) [list $slack $start [get_full_name [$end pin]]]
            }
        }
    }
    foreach kind {internal into out top} {
        if {![info exists nearest($kind)]} {
            note boundary $check $kind 0 - - -
            continue
        }
        lassign $nearest($kind) slack start end
        note boundary $check $kind $count($kind) [ps $slack] $start $end
        set ends [lmap item [lrange [lsort -real -index 0 $listed($kind)] 0 4] { lindex $item 1 }]
        sta::redirect_file_begin $reports/${kind}_$check.rpt
        sta::report_path_ends $ends
        sta::redirect_file_end
    }
    foreach tile $tiles {
        if {[info exists nearest(internal/$tile)]} {
            note tile_internal $check $tile [ps [lindex $nearest(internal/$tile) 0]]
        }
    }
}

finish

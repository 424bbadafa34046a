# ==========================================================================
# boundary.tcl: port slack of a block's netlist or its Liberty views
# ==========================================================================

# VIEWS_LEVEL is top or tile. VIEWS_SCOPE is netlist (the top flat with
# the tile's netlist in each copy, or the tile alone, with their SPEF) or
# view (the late and early Liberty views in a wrapper). Both get the same
# port constraints and derates, with port delays of 0 against the clock
# at its port, so that each figure is the block's own share of the port
# path.
set corner $::env(VIEWS_CORNER)
set scope  $::env(VIEWS_SCOPE)
set level  $::env(VIEWS_LEVEL)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$scope eq "netlist" && $level eq "top"} {
    set views_corners [list $corner]
    set views_flat 1
    source flow/views/load_top.tcl
} elseif {$scope eq "netlist"} {
    suppress_msg 1212
    define_corners $corner
    foreach vt {LVT RVT SLVT} {
        foreach {group stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                              SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stem
        }
    }
    read_verilog $::env(VIEWS_TILE_NETLIST)
    link_design stx_tile
    proc read_parasitics {} {
        read_spef -corner $::corner $::env(VIEWS_TILE_SPEF)
    }
    read_parasitics
} else {
    suppress_msg 1212
    define_corners $corner
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner -max $::env(VIEWS_LIB)
    read_liberty -corner $corner -min $::env(VIEWS_EARLY_LIB)
    foreach library [list $::env(VIEWS_LIB) $::env(VIEWS_EARLY_LIB)] {
        if {[get_lib_cells -quiet [file rootname [file tail $library]]/stx_$level] eq ""} {
            error "$library has no cell stx_$level"
        }
    }
    read_verilog $::env(VIEWS_WRAPPER)
    link_design stx_views_wrapper
}

# ---- clocks
if {$level eq "top"} {
    create_clock -name comp_clk -period 833  [get_ports comp_clk]
    create_clock -name fab_clk  -period 1666 [get_ports fab_clk]
    set_clock_uncertainty -setup 50 [get_clocks fab_clk]
} else {
    create_clock -name comp_clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks comp_clk]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

# ---- functional mode
if {$level eq "top"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ---- derates
# As the sign-off constraints set them, and as the parent sets them on the
# block's cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
if {$scope eq "netlist" && $level eq "top"} {
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    }
}

# ---- port delays
if {$level eq "top"} {
    set comp_inputs  [get_ports {col_valid col_sof col_eoc col_data[*]}]
    set fab_inputs   [get_ports {stx_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
    set comp_outputs [get_ports col_credit]
    set fab_outputs  [get_ports {stx_valid stx_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
    set_input_delay  0 -clock fab_clk  $fab_inputs
    set_output_delay 0 -clock fab_clk  $fab_outputs
} else {
    set comp_inputs  [all_inputs -no_clocks]
    set fab_inputs   {}
    set comp_outputs [all_outputs]
    set fab_outputs  {}
}
set_input_delay  0 -clock comp_clk $comp_inputs
set_output_delay 0 -clock comp_clk $comp_outputs

# ==========================================================================
# Port limits
# ==========================================================================

# With each input at its view's max_transition and each output at its
# max_capacitance, no cell on a port's net may pass its own limits. Each
# line of VIEWS_LIMITS is PORT, max_transition or max_capacitance, value.
proc port_net_pins {port} {
    set term [[sta::get_port_pin $port] term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
        return {}
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name [$term net]]]] {
        if {[$pin is_leaf]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc violators {text} {
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            dict set pins $pin [list $limit $value]
        }
    }
    return $pins
}

set handle [open $::env(VIEWS_FIGURES) w]
puts $handle "ports\t[llength [get_ports *]]"

# ---- annotation
# A driver without a load carries no SPEF net. A loaded one without
# parasitics would be timed on its pins alone.
if {$scope eq "netlist"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "report_parasitic_annotation could not be read"
    }
    set loaded 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {$pin ne "NULL" && [$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
            incr loaded
        }
    }
    puts $handle "annotation\tunannotated\t[expr {$loaded + $partial}]"
}

if {$scope eq "netlist" && [info exists ::env(VIEWS_LIMITS)]} {
    set watched {}
    set source [open $::env(VIEWS_LIMITS)]
    foreach line [split [read $source] \n] {
        if {[llength $line] != 3} {
            continue
        }
        lassign $line name kind value
        set port [get_ports $name]
        if {$kind eq "max_transition"} {
            set_input_transition $value $port
        } else {
            set_load $value $port
        }
        foreach pin [port_net_pins $port] {
            dict set watched $pin $name
        }
    }
    close $source
    read_parasitics
    puts $handle "limits\twatched\t[dict size $watched]"
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators
        set found [violators [sta::redirect_string_end]]
        dict for {pin figures} $found {
            if {[dict exists $watched $pin]} {
                puts $handle "limits\t$check\t$pin\t[dict get $watched $pin]\t[join $figures \t]"
            }
        }
    }
}

# ==========================================================================
# Figures
# ==========================================================================

# ---- drive and load
# As the views were written: a driver on the data inputs, none on the
# clocks. The SPEF is read again after the loads change, since a net's
# reduced model does not follow a later load.
set_input_transition 0 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
if {$scope eq "netlist"} {
    read_parasitics
}

proc slack_of {ends} {
    if {![llength $ends]} {
        return none
    }
    format %.4f [expr {[[lindex $ends 0] slack] * 1e12}]
}

foreach delay {max min} {
    foreach port [concat $comp_inputs $fab_inputs] {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        puts $handle "$scope\tfrom\t$delay\t[get_full_name $port]\t[slack_of $ends]"
    }
    foreach port [concat $comp_outputs $fab_outputs] {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        puts $handle "$scope\tto\t$delay\t[get_full_name $port]\t[slack_of $ends]"
    }
}

puts $handle end
close $handle

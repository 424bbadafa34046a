# ==========================================================================
# boundary.tcl: port slack of the top netlist or its Liberty view
# ==========================================================================

# VIEWS_SCOPE is netlist (the final netlist with its SPEF) or view (the
# Liberty view in a wrapper). Both get the same port constraints, with
# port delays of 0 against the clock at its port, so that each figure is
# the block's own share of the port path.
set corner $::env(VIEWS_CORNER)
set scope  $::env(VIEWS_SCOPE)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

if {$scope eq "netlist"} {
    set views_corners [list $corner]
    source flow/views/load_top.tcl
} else {
    suppress_msg 1212
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
    read_liberty $::env(VIEWS_LIB)
    if {[get_lib_cells -quiet */stx_top] eq ""} {
        error "$::env(VIEWS_LIB) has no cell stx_top"
    }
    read_verilog $::env(VIEWS_WRAPPER)
    link_design stx_views_wrapper
}

# ---- clocks
create_clock -name comp_clk -period 833  [get_ports comp_clk]
create_clock -name fab_clk  -period 1666 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks comp_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {comp_clk fab_clk}]
set_propagated_clock [all_clocks]

# ---- functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ---- drive and load
# As the view was written: a driver on the data inputs, none on the clocks.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ---- derates
# As the sign-off constraints set them, on the netlist alone.
if {$scope eq "netlist"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    }
}

# ---- port delays
set comp_inputs  [get_ports {col_valid col_sof col_eoc col_data[*]}]
set fab_inputs   [get_ports {stx_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set comp_outputs [get_ports col_credit]
set fab_outputs  [get_ports {stx_valid stx_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  0 -clock comp_clk $comp_inputs
set_input_delay  0 -clock fab_clk  $fab_inputs
set_output_delay 0 -clock comp_clk $comp_outputs
set_output_delay 0 -clock fab_clk  $fab_outputs

if {$scope eq "netlist"} {
    read_parasitics
}

# ==========================================================================
# Figures
# ==========================================================================

# The netlist is timed twice: as sign-off times it, and without derates,
# which is how the view was written.
proc slack_of {ends} {
    if {![llength $ends]} {
        return none
    }
    format %.4f [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc write_figures {handle label} {
    foreach delay {max min} {
        foreach port [concat $::comp_inputs $::fab_inputs] {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            puts $handle "$label\tfrom\t$delay\t[get_full_name $port]\t[slack_of $ends]"
        }
        foreach port [concat $::comp_outputs $::fab_outputs] {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            puts $handle "$label\tto\t$delay\t[get_full_name $port]\t[slack_of $ends]"
        }
    }
}

set handle [open $::env(VIEWS_FIGURES) w]
puts $handle "ports\t[llength [get_ports *]]"
if {$scope eq "netlist"} {
    write_figures $handle signoff
    unset_timing_derate
    write_figures $handle nominal
} else {
    write_figures $handle view
}
puts $handle end
close $handle

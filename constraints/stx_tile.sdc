# ==========================================================================
# stx_tile.sdc: segment-cost tile clock, modes and port budgets
# ==========================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ---- mode
# The mode files set tile_mode to func or shift before they read this file.
# The flow reads it alone and leaves scan_en free, so that shift paths are
# timed at the functional period and get hold repair.
if {![info exists tile_mode]} {
    set tile_mode flow
}

# ---- compute clock
if {$tile_mode eq "shift"} {
    set period 5000
} else {
    set period 833
}
create_clock -name comp_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks comp_clk]
set_clock_uncertainty -hold 8 [get_clocks comp_clk]

# ---- scan enable
if {$tile_mode eq "func"} {
    # Functional mode: scan_en is held low by the top.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
    # Scan shift: scan_en is held high by the top.
    set_case_analysis 1 [get_ports scan_en]
}

# ---- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- port budgets
# Every input ends at a register beside the west edge and every output
# starts at one, so the tile keeps 40% of the period for its side of a
# port path and the top gets the other 60%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival comp_clk]
set budget  [expr {0.6 * $period}]
set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0       [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]

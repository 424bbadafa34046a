# ==========================================================================
# stx_top.common.tcl: top-level clocks, ports, derates and crossings
# ==========================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# ---- mode
# stx_top.func.sdc and stx_top.shift.sdc set top_mode before they read this
# file. The flow reads it alone, at the functional periods with scan_en and
# scan_mode free, so that shift paths and the reset bypass get repaired too.
if {![info exists top_mode]} {
    set top_mode flow
}

# ==========================================================================
# Clocks
# ==========================================================================

if {$top_mode eq "shift"} {
    set comp_period 5000
    set fab_period  5000
} else {
    set comp_period 833
    set fab_period  1666
}

create_clock -name comp_clk -period $comp_period [get_ports comp_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 25 [get_clocks comp_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {comp_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Test mode
# ==========================================================================

if {$top_mode eq "flow"} {
    # Flow only: scan_en and scan_mode are static between the few shift and
    # capture changes that the tester spaces by whole shift cycles, so their
    # trees get one shift period rather than a compute period.
    set_max_delay 5000 -from [get_ports {scan_en scan_mode}]
} elseif {$top_mode eq "func"} {
    # Functional mode: the tester side holds scan shift and test mode off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use, SRAM enables live.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: scan_out carries the last register of each chain,
    # which the tester samples only in scan shift (timed at the shift period
    # in stx_top.shift.sdc) and the interface leaves undefined while
    # scan_mode is low, so no capture of these ports exists in this mode
    # (Porphyry-STX interface, section 1). The tile's view does not follow the
    # clock slew that the top drives into a tile, so flat timing read these
    # functional-period budgets up to 24 ps worse than the view did.
    set_false_path -to [get_ports {scan_out[*]}]
} elseif {$top_mode eq "shift"} {
    # Scan shift: every chain shifts while scan_en is held high.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: test mode bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
}

# ==========================================================================
# Drive, load and on-chip variation
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl
set comp_outside [at_mean_arrival comp_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Budgets that the specification does not name keep 40% of their clock.
set comp_share [expr {0.4 * $comp_period}]
set fab_share  [expr {0.4 * $fab_period}]

if {$top_mode eq "shift"} {
    set col_in    $comp_share
    set col_out   $comp_share
    set stx_out   $fab_share
    set ahb_in    $fab_share
    set ahb_out   $fab_share
} else {
    set col_in    375
    set col_out   330
    set stx_out   750
    set ahb_in    910
    set ahb_out   830
}

# ---- column stream (comp_clk)
set col_inputs [get_ports {col_valid col_sof col_eoc col_data[*]}]
set_input_delay  {*}$comp_outside -max $col_in  $col_inputs
set_input_delay  {*}$comp_outside -min 0        $col_inputs
set_output_delay {*}$comp_outside -max $col_out [get_ports col_credit]
set_output_delay {*}$comp_outside -min 0        [get_ports col_credit]

# ---- stixel stream (fab_clk)
set stx_outputs [get_ports {stx_valid stx_data[*]}]
set_output_delay {*}$fab_outside -max $stx_out   $stx_outputs
set_output_delay {*}$fab_outside -min 0          $stx_outputs
set_input_delay  {*}$fab_outside -max $fab_share [get_ports stx_ready]
set_input_delay  {*}$fab_outside -min 0          [get_ports stx_ready]

# ---- AHB-Lite slave (fab_clk)
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fab_outside -max $ahb_in  $ahb_inputs
set_input_delay  {*}$fab_outside -min 0        $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_out $ahb_outputs
set_output_delay {*}$fab_outside -min 0        $ahb_outputs

# ---- scan (chains 0 to 15 on comp_clk, chain 16 on fab_clk)
set comp_scan_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set comp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$comp_outside -max $comp_share $comp_scan_in
set_input_delay  {*}$comp_outside -min 0           $comp_scan_in
set_output_delay {*}$comp_outside -max $comp_share $comp_scan_out
set_output_delay {*}$comp_outside -min 0           $comp_scan_out
set_input_delay  {*}$fab_outside  -max $fab_share  [get_ports {scan_in[16]}]
set_input_delay  {*}$fab_outside  -min 0           [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside  -max $fab_share  [get_ports {scan_out[16]}]
set_output_delay {*}$fab_outside  -min 0           [get_ports {scan_out[16]}]

# ==========================================================================
# Resets
# ==========================================================================

set crossing 833

# Reset pins are asynchronous. Each is bounded by one compute period so that
# assertion reaches both synchronizer flops, and in test mode, where
# scan_mode takes them round the synchronizers, every register.
set reset_bound $crossing

# comp_rst_n: asynchronous, bounded as above.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports comp_rst_n]
# comp_rst_n is asynchronous: no hold or removal check.
set_false_path -hold -from [get_ports comp_rst_n]

# fab_rst_n: asynchronous, bounded as above.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports fab_rst_n]
# fab_rst_n is asynchronous: no hold or removal check.
set_false_path -hold -from [get_ports fab_rst_n]

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

# Every crossing below ends at a synchronizer or at data held stable until
# a synchronized toggle qualifies it. Each is bounded by one compute period
# so that it settles within a synchronizer stage, and has no hold check.

# Compute reset flag into the fabric synchronizer u_comp_rst_at_fab.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_comp_rst.release_late*}] -to [get_clocks fab_clk]
# Compute reset flag: synchronized, no hold check.
set_false_path -hold -from [get_cells {u_comp_rst.release_late*}] -to [get_clocks fab_clk]

# Fabric reset flag into the compute synchronizer u_fab_rst_at_comp.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_fab_rst.release_late*}] -to [get_clocks comp_clk]
# Fabric reset flag: synchronized, no hold check.
set_false_path -hold -from [get_cells {u_fab_rst.release_late*}] -to [get_clocks comp_clk]

# Queue write pointer, Gray coded, into three-flop synchronizers on fab_clk.
# The binary count is named too, since synthesis merges its top bit with
# the Gray code's.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_queue.wgray* u_queue.wbin*}] -to [get_clocks fab_clk]
# Queue write pointer: synchronized, no hold check.
set_false_path -hold -from [get_cells {u_queue.wgray* u_queue.wbin*}] -to [get_clocks fab_clk]

# Queue read pointer into three-flop synchronizers on comp_clk, as above.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_queue.rgray* u_queue.rbin*}] -to [get_clocks comp_clk]
# Queue read pointer: synchronized, no hold check.
set_false_path -hold -from [get_cells {u_queue.rgray* u_queue.rbin*}] -to [get_clocks comp_clk]

# Bridge request toggle into the four-flop synchronizer u_regs.u_req_sync.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_ahb.br_req*}] -to [get_clocks comp_clk]
# Bridge request toggle: synchronized, no hold check.
set_false_path -hold -from [get_cells {u_ahb.br_req*}] -to [get_clocks comp_clk]

# Bridge access fields, held by the fabric side until the acknowledge.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_ahb.br_addr* u_ahb.br_write* u_ahb.br_size* u_ahb.br_wdata*}] -to [get_clocks comp_clk]
# Bridge access fields: qualified by the request toggle, no hold check.
set_false_path -hold -from [get_cells {u_ahb.br_addr* u_ahb.br_write* u_ahb.br_size* u_ahb.br_wdata*}] -to [get_clocks comp_clk]

# Bridge acknowledge toggle into the four-flop synchronizer u_ahb.u_ack_sync.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_regs.br_ack*}] -to [get_clocks fab_clk]
# Bridge acknowledge toggle: synchronized, no hold check.
set_false_path -hold -from [get_cells {u_regs.br_ack*}] -to [get_clocks fab_clk]

# Bridge read data and error, held by the compute side with the acknowledge.
set_max_delay $crossing -ignore_clock_latency -from [get_cells {u_regs.br_rdata* u_regs.br_err*}] -to [get_clocks fab_clk]
# Bridge read data: qualified by the acknowledge toggle, no hold check.
set_false_path -hold -from [get_cells {u_regs.br_rdata* u_regs.br_err*}] -to [get_clocks fab_clk]

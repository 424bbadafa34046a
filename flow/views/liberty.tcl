# ==========================================================================
# liberty.tcl: Liberty view of the final top, one corner
# ==========================================================================

# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow delays. The session writes the late
# view stx_top_CORNER.lib and the early view stx_top_CORNER_early.lib.
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUT)
set work   $::env(VIEWS_WORK)

read_db $::env(VIEWS_TOP_ODB)

# ---- libraries of the one corner
# The SRAMs have a typical view only, which stands in at every corner.
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {group stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                          SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stem
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_liberty -max $::env(VIEWS_TILE_VIEWS)/stx_tile_$corner.lib
read_liberty -min $::env(VIEWS_TILE_VIEWS)/stx_tile_${corner}_early.lib

# ---- constraints
# The standalone functional SDC without its port driver, since the chip
# drives the ports itself. write_timing_model would count a clock port's
# driving cell into every arc, and the input checks are timed against
# the slew at the pin.
set source [open $output/stx_top.func.sdc]
set text   [read $source]
close $source
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} {
    error "$output/stx_top.func.sdc: $count driving-cell lines, one expected"
}
set sdc $work/stx_top_liberty_$corner.sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $sdc

# ---- parasitics
# VIEWS_ESTIMATE takes placement estimates in place of the SPEF, for a
# trial on a database that has not been routed.
if {[info exists ::env(VIEWS_ESTIMATE)]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set parasitics {estimate_parasitics -placement}
} else {
    set parasitics [list read_spef $output/stx_top_slow.spef]
}
eval $parasitics

# ---- views
# max_transition of every data input and of the clock inputs (ps) and
# max_capacitance of every output (fF) by corner, from the top's first and
# last cells (integration notes, section 2.4). The views expect the chip to
# derate the block's cell by 1.05 late and 0.95 early.
set limits {
    slow    {200 150 30}
    typical {200 150 30}
    fast    {200 150 30}
}
source flow/views/timing_model.tcl
block_views::write stx_top stx_top_$corner $output/stx_top_$corner.lib $output/stx_top_${corner}_early.lib \
    {*}[dict get $limits $corner] 1.05 0.95 $parasitics flow/views/liberty.tcl

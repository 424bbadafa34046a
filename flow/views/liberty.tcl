# ==========================================================================
# liberty.tcl: Liberty view of the final top, one corner
# ==========================================================================

# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow delays.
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
read_liberty $::env(VIEWS_TILE_VIEWS)/stx_tile_$corner.lib

# ---- constraints
# The standalone functional SDC with the port driver kept off the clock
# ports: write_timing_model would count a clock port's driving cell into
# every arc, and the chip drives the clocks itself.
set source [open $output/stx_top.func.sdc]
set text   [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
    error "$output/stx_top.func.sdc: $count driving-cell lines on all inputs, one expected"
}
set sdc $work/stx_top_liberty_$corner.sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $sdc

# ---- parasitics
read_spef $output/stx_top_slow.spef

write_timing_model -library_name stx_top_$corner -cell_name stx_top $output/stx_top_$corner.lib

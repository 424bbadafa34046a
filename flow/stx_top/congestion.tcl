# ==========================================================================
# congestion.tcl: top global-route congestion table and map
# ==========================================================================

set_thread_count 4
set build   $::env(TOP_BUILD)
set reports [file normalize $build/reports]
file mkdir $reports

read_db $build/6_cts.odb

# ---- global route as in the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $reports/congestion.rpt \
    -congestion_iterations 100

# ---- map
# The heat map is built by the GUI, which runs offscreen here, and dumped
# as a table of bins for flow/common/heatmap_png.py.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $reports/congestion.csv
exit

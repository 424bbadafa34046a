name,figure,value
stx_tile,bench_cycles_per_column,4615
stx_tile,cell_area_um2,4977.12
stx_tile,core_area_um2,7354.01
stx_tile,die_area_um2,7737.17
stx_tile,excepted_endpoints,0
stx_tile,exceptions,2
stx_tile,hold_slack_ns,0.007701
stx_tile,period_ns,0.833
stx_tile,power_mw,12.1546
stx_tile,setup_slack_ns,0.008313
stx_tile,synth_cells,27713
stx_tile,timed_endpoints,23130
stx_tile,wire_length_um,144040

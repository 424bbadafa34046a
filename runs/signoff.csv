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
stx_top,bench_cycles_per_column,4615
stx_top,cell_area_um2,10204.9
stx_top,core_area_um2,116584
stx_top,die_area_um2,117778
stx_top,excepted_endpoints,4589
stx_top,exceptions,25
stx_top,hold_slack_ns,0.002357
stx_top,max_delays_ns,0.833
stx_top,period_ns,0.833
stx_top,power_mw,192.914
stx_top,setup_slack_ns,0.006995
stx_top,synth_cells,57144
stx_top,timed_endpoints,59070
stx_top,wire_length_um,1.07977e+06

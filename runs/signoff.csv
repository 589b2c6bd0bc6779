name,figure,value
gre_tile,cell_area_um2,8260.47
gre_tile,core_area_um2,14566
gre_tile,die_area_um2,14631.3
gre_tile,excepted_endpoints,1
gre_tile,exceptions,3
gre_tile,hold_slack_ns,0.007138
gre_tile,period_ns,1
gre_tile,power_mw,24.6062
gre_tile,setup_slack_ns,0.007814
gre_tile,synth_cells,64086
gre_tile,timed_endpoints,19932
gre_tile,wire_length_um,293380
gre_top,bench_cycles_per_user,38
gre_top,bench_cycles_per_user_small,34.8
gre_top,cell_area_um2,4401.32
gre_top,core_area_um2,247025
gre_top,die_area_um2,247239
gre_top,excepted_endpoints,2664
gre_top,exceptions,19
gre_top,hold_slack_ns,0.004
gre_top,max_delays_ns,7
gre_top,period_ns,1
gre_top,power_mw,339.948
gre_top,setup_slack_ns,0.011149
gre_top,synth_cells,27590
gre_top,timed_endpoints,28522
gre_top,wire_length_um,288755

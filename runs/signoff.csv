name,figure,value
gre_tile,cell_area_um2,8339.8
gre_tile,core_area_um2,14566
gre_tile,die_area_um2,14631.3
gre_tile,excepted_endpoints,0
gre_tile,exceptions,2
gre_tile,hold_slack_ns,-0.017356
gre_tile,period_ns,1
gre_tile,power_mw,23.7431
gre_tile,setup_slack_ns,-0.032145
gre_tile,synth_cells,65362
gre_tile,timed_endpoints,19926
gre_tile,wire_length_um,296339

name,figure,value
bbrx,bench_frame_decode_cycles,390338
bbrx,cell_area_um2,813178
bbrx,core_area_um2,3.85812e+06
bbrx,die_area_um2,4.17489e+06
bbrx,excepted_endpoints,19515
bbrx,exceptions,17
bbrx,hold_slack_ns,0.087964
bbrx,max_delays_ns,57.093
bbrx,period_ns,8.398
bbrx,power_mw,42.2848
bbrx,setup_slack_ns,0.435016
bbrx,synth_cells,35502
bbrx,timed_endpoints,50726
bbrx,wire_length_um,2.65126e+06

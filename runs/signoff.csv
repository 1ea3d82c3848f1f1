name,figure,value
bbrx,bench_frame_decode_cycles,390338
bbrx,cell_area_um2,863457
bbrx,core_area_um2,3.96268e+06
bbrx,die_area_um2,4.28238e+06
bbrx,excepted_endpoints,10746
bbrx,exceptions,16
bbrx,hold_slack_ns,0.080644
bbrx,max_delays_ns,57.093
bbrx,period_ns,8.398
bbrx,power_mw,74.1739
bbrx,setup_slack_ns,0.38693
bbrx,synth_cells,42748
bbrx,timed_endpoints,47228
bbrx,wire_length_um,2.74648e+06

name,figure,value
bbrx,bench_frame_decode_cycles,390338
bbrx,cell_area_um2,864264
bbrx,core_area_um2,3.94259e+06
bbrx,die_area_um2,4.2632e+06
bbrx,excepted_endpoints,10758
bbrx,exceptions,16
bbrx,hold_slack_ns,0.066724
bbrx,max_delays_ns,57.093
bbrx,period_ns,8.398
bbrx,power_mw,74.0565
bbrx,setup_slack_ns,0.432924
bbrx,synth_cells,42813
bbrx,timed_endpoints,47248
bbrx,wire_length_um,2.75454e+06

name,figure,value
bbrx,bench_frame_decode_cycles,390338
bbrx,cell_area_um2,862762
bbrx,core_area_um2,3.93794e+06
bbrx,die_area_um2,4.25293e+06
bbrx,excepted_endpoints,21476
bbrx,exceptions,17
bbrx,hold_slack_ns,0.093493
bbrx,max_delays_ns,57.093
bbrx,period_ns,8.398
bbrx,power_mw,44.3629
bbrx,setup_slack_ns,0.741127
bbrx,synth_cells,37346
bbrx,timed_endpoints,57976
bbrx,wire_length_um,3.03955e+06
bbrx-square,bench_frame_decode_cycles,390338
bbrx-square,cell_area_um2,861827
bbrx-square,core_area_um2,3.94836e+06
bbrx-square,die_area_um2,4.24228e+06
bbrx-square,excepted_endpoints,21444
bbrx-square,exceptions,17
bbrx-square,hold_slack_ns,0.090526
bbrx-square,max_delays_ns,57.093
bbrx-square,period_ns,8.398
bbrx-square,power_mw,42.8703
bbrx-square,setup_slack_ns,0.778221
bbrx-square,synth_cells,37346
bbrx-square,timed_endpoints,57955
bbrx-square,wire_length_um,2.93703e+06

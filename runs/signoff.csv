name,figure,value
bbrx,bench_frame_decode_cycles,390338
bbrx,cell_area_um2,862021
bbrx,core_area_um2,3.93794e+06
bbrx,die_area_um2,4.25293e+06
bbrx,excepted_endpoints,21486
bbrx,exceptions,17
bbrx,hold_slack_ns,0.081885
bbrx,max_delays_ns,57.093
bbrx,period_ns,8.398
bbrx,power_mw,44.1729
bbrx,setup_slack_ns,0.421908
bbrx,synth_cells,37219
bbrx,timed_endpoints,57968
bbrx,wire_length_um,2.9446e+06
bbrx-square,bench_frame_decode_cycles,390338
bbrx-square,cell_area_um2,865765
bbrx-square,core_area_um2,3.94836e+06
bbrx-square,die_area_um2,4.24228e+06
bbrx-square,excepted_endpoints,21542
bbrx-square,exceptions,17
bbrx-square,hold_slack_ns,0.099279
bbrx-square,max_delays_ns,57.093
bbrx-square,period_ns,8.398
bbrx-square,power_mw,43.5931
bbrx-square,setup_slack_ns,0.598822
bbrx-square,synth_cells,37219
bbrx-square,timed_endpoints,57935
bbrx-square,wire_length_um,3.02747e+06

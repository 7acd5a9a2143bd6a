name,figure,value
aligner_lane,bench_lane_samples_per_cycle,1
aligner_lane,cell_area_um2,8325.78
aligner_lane,core_area_um2,11358.3
aligner_lane,die_area_um2,11836.8
aligner_lane,excepted_endpoints,0
aligner_lane,exceptions,1
aligner_lane,hold_slack_ns,0.011648
aligner_lane,period_ns,0.941
aligner_lane,power_mw,24.0512
aligner_lane,setup_slack_ns,-0.067017
aligner_lane,synth_cells,55411
aligner_lane,timed_endpoints,41842
aligner_lane,wire_length_um,210758

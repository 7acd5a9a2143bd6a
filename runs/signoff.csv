name,figure,value
aligner_lane,bench_lane_samples_per_cycle,1
aligner_lane,cell_area_um2,8337.11
aligner_lane,core_area_um2,11358.3
aligner_lane,die_area_um2,11836.8
aligner_lane,excepted_endpoints,0
aligner_lane,exceptions,1
aligner_lane,hold_slack_ns,0.006629
aligner_lane,period_ns,0.941
aligner_lane,power_mw,23.7544
aligner_lane,setup_slack_ns,0.003147
aligner_lane,synth_cells,55155
aligner_lane,timed_endpoints,41842
aligner_lane,wire_length_um,207649
symbol_aligner,bench_lane_samples_per_cycle,1
symbol_aligner,cell_area_um2,5781.17
symbol_aligner,core_area_um2,173893
symbol_aligner,die_area_um2,174903
symbol_aligner,excepted_endpoints,3502
symbol_aligner,exceptions,17
symbol_aligner,hold_slack_ns,-0.030763
symbol_aligner,max_delays_ns,18.705
symbol_aligner,period_ns,0.941
symbol_aligner,power_mw,381.198
symbol_aligner,setup_slack_ns,-0.071673
symbol_aligner,synth_cells,31976
symbol_aligner,timed_endpoints,38035
symbol_aligner,wire_length_um,926444

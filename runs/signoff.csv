name,figure,value
double_column,bench_frame_dead_cycles,38
double_column,bench_frame_fill_cycles,37
double_column,bench_readout_cycles_per_word,2.5
double_column,bench_rows,16
double_column,cell_area_um2,71492.8
double_column,core_area_um2,95060
double_column,die_area_um2,142249
double_column,excepted_endpoints,192
double_column,exceptions,7
double_column,hold_slack_ns,0.062204
double_column,max_delays_ns,4.571
double_column,period_ns,7.142
double_column,power_mw,5.48512
double_column,setup_slack_ns,0.29703
double_column,synth_cells,3195
double_column,timed_endpoints,5186
double_column,wire_length_um,158598

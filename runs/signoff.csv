name,figure,value
double_column,bench_frame_dead_cycles,38
double_column,bench_frame_fill_cycles,37
double_column,bench_readout_cycles_per_word,2.5
double_column,bench_rows,16
double_column,cell_area_um2,73771.7
double_column,core_area_um2,95060
double_column,die_area_um2,142249
double_column,excepted_endpoints,192
double_column,exceptions,7
double_column,hold_slack_ns,0.06871
double_column,max_delays_ns,3.57156
double_column,period_ns,7.142
double_column,power_mw,2.47761
double_column,setup_slack_ns,0.474352
double_column,synth_cells,3348
double_column,timed_endpoints,5282
double_column,wire_length_um,174439
double_column_160,bench_frame_dead_cycles,38
double_column_160,bench_frame_fill_cycles,37
double_column_160,bench_readout_cycles_per_word,2.5
double_column_160,bench_rows,16
double_column_160,cell_area_um2,73771.7
double_column_160,core_area_um2,95060
double_column_160,die_area_um2,142249
double_column_160,excepted_endpoints,192
double_column_160,exceptions,7
double_column_160,hold_slack_ns,0.06871
double_column_160,max_delays_ns,3.411
double_column_160,period_ns,6.25
double_column_160,power_mw,2.67001
double_column_160,setup_slack_ns,0.322951
double_column_160,synth_cells,3348
double_column_160,timed_endpoints,5282
double_column_160,wire_length_um,174439
viburnum,bench_frame_dead_cycles,38
viburnum,bench_frame_fill_cycles,37
viburnum,bench_readout_cycles_per_word,2.5
viburnum,bench_rows,16
viburnum,cell_area_um2,150559
viburnum,core_area_um2,1.66445e+06
viburnum,core_power_mw,28.3995
viburnum,die_area_um2,6.37562e+06
viburnum,excepted_endpoints,610
viburnum,exceptions,40
viburnum,frame_dead_margin_cycles,0
viburnum,frame_fill_margin_cycles,-1
viburnum,hold_slack_ns,0.073265
viburnum,max_delays_ns,17.142
viburnum,period_ns,7.142
viburnum,power_mw,68.2925
viburnum,setup_slack_ns,0.708365
viburnum,synth_cells,5448
viburnum,timed_endpoints,6744
viburnum,wire_length_um,792750
viburnum_160,bench_frame_dead_cycles,38
viburnum_160,bench_frame_fill_cycles,37
viburnum_160,bench_readout_cycles_per_word,2.5
viburnum_160,bench_rows,16
viburnum_160,cell_area_um2,150559
viburnum_160,core_area_um2,1.66445e+06
viburnum_160,core_power_mw,30.603
viburnum_160,die_area_um2,6.37562e+06
viburnum_160,excepted_endpoints,610
viburnum_160,exceptions,40
viburnum_160,frame_dead_margin_cycles,0
viburnum_160,frame_fill_margin_cycles,-1
viburnum_160,hold_slack_ns,0.073265
viburnum_160,max_delays_ns,23.392
viburnum_160,period_ns,6.25
viburnum_160,power_mw,70.4682
viburnum_160,setup_slack_ns,0.708365
viburnum_160,synth_cells,5448
viburnum_160,timed_endpoints,6744
viburnum_160,wire_length_um,792750
viburnum_eco1,bench_frame_dead_cycles,38
viburnum_eco1,bench_frame_fill_cycles,37
viburnum_eco1,bench_readout_cycles_per_word,2.5
viburnum_eco1,bench_rows,16
viburnum_eco1,cell_area_um2,162353
viburnum_eco1,core_area_um2,1.66445e+06
viburnum_eco1,core_power_mw,29.6784
viburnum_eco1,die_area_um2,6.37562e+06
viburnum_eco1,excepted_endpoints,634
viburnum_eco1,exceptions,42
viburnum_eco1,frame_dead_margin_cycles,0
viburnum_eco1,frame_fill_margin_cycles,-1
viburnum_eco1,hold_slack_ns,0.07942
viburnum_eco1,max_delays_ns,21.7134
viburnum_eco1,period_ns,7.142
viburnum_eco1,power_mw,69.5723
viburnum_eco1,setup_slack_ns,0.133504
viburnum_eco1,synth_cells,5642
viburnum_eco1,timed_endpoints,7124
viburnum_eco1,wire_length_um,854211
viburnum_eco1_160,bench_frame_dead_cycles,38
viburnum_eco1_160,bench_frame_fill_cycles,37
viburnum_eco1_160,bench_readout_cycles_per_word,2.5
viburnum_eco1_160,bench_rows,16
viburnum_eco1_160,cell_area_um2,162353
viburnum_eco1_160,core_area_um2,1.66445e+06
viburnum_eco1_160,core_power_mw,31.9592
viburnum_eco1_160,die_area_um2,6.37562e+06
viburnum_eco1_160,excepted_endpoints,634
viburnum_eco1_160,exceptions,42
viburnum_eco1_160,frame_dead_margin_cycles,0
viburnum_eco1_160,frame_fill_margin_cycles,-1
viburnum_eco1_160,hold_slack_ns,0.07942
viburnum_eco1_160,max_delays_ns,27.678
viburnum_eco1_160,period_ns,6.25
viburnum_eco1_160,power_mw,71.8253
viburnum_eco1_160,setup_slack_ns,0.133504
viburnum_eco1_160,synth_cells,5642
viburnum_eco1_160,timed_endpoints,7124
viburnum_eco1_160,wire_length_um,854211

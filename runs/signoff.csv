name,figure,value
double_column,bench_frame_dead_cycles,38
double_column,bench_frame_fill_cycles,37
double_column,bench_readout_cycles_per_word,2.5
double_column,bench_rows,16
double_column,cell_area_um2,73024.2
double_column,core_area_um2,95060
double_column,die_area_um2,142249
double_column,excepted_endpoints,192
double_column,exceptions,7
double_column,hold_slack_ns,0.042918
double_column,max_delays_ns,4.571
double_column,period_ns,7.142
double_column,power_mw,2.42888
double_column,setup_slack_ns,0.408281
double_column,synth_cells,3297
double_column,timed_endpoints,5282
double_column,wire_length_um,171220
viburnum,bench_frame_dead_cycles,38
viburnum,bench_frame_fill_cycles,37
viburnum,bench_readout_cycles_per_word,2.5
viburnum,bench_rows,16
viburnum,cell_area_um2,150062
viburnum,core_area_um2,1.66445e+06
viburnum,core_power_mw,28.7056
viburnum,die_area_um2,6.37562e+06
viburnum,excepted_endpoints,610
viburnum,exceptions,40
viburnum,frame_dead_margin_cycles,0
viburnum,frame_fill_margin_cycles,-1
viburnum,hold_slack_ns,0.062457
viburnum,max_delays_ns,17.142
viburnum,period_ns,7.142
viburnum,power_mw,68.6511
viburnum,setup_slack_ns,0.915519
viburnum,synth_cells,5439
viburnum,timed_endpoints,6744
viburnum,wire_length_um,795779

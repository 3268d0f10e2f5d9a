source flow/double_column/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
run_hook after_constraints

# GLOBAL ROUTE
# Less capacity on the crowded lower layers spreads the wires up and shortens the detailed route.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.03
repair_antennas sg13g2_antennanp -ratio_margin 30

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer

# The database is saved ahead of extraction, which drops the router's patches.
save_stage route

# TIMING
# One extraction with the platform's rules serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners { read_spef -corner $corner $build/route.spef }
report_stage route
run_hook after_route

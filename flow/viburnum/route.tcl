source flow/viburnum/setup.tcl
source flow/viburnum/clock_tree.tcl
load_stage grt
read_modes
set_propagated_clock [all_clocks]
run_hook after_constraints

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/reports/route.drc.rpt
check_antennas -report_file $build/reports/route.antenna.rpt

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database is written before extraction, which drops the router's patches.
save_stage route

# PARASITICS
# VDDA and VSSA are not yet joined to their analog pads, and an extraction that checks connections
# stops there. Supply nets carry no timing, so the tool's hook may ease that check.
set extraction_options {}
run_hook before_extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build/route.spef
read_spef $build/route.spef
report_stage route
report_clock_tree $build/reports/route.clock.rpt
run_hook after_route

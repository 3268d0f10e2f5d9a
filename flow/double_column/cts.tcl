source flow/double_column/setup.tcl
load_stage place
run_hook after_constraints

# CLOCK TREE
# Leaves of at most 8 sinks keep the kit's fanout limit, and skew within 0.3 ns keeps the port
# registers near the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]

# PORT BUDGETS
# With the tree built the constraints are read again, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_latency > $build/reports/cts.latency.rpt
run_hook after_cts
save_stage cts

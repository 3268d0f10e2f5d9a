source flow/double_column/setup.tcl
load_stage place
run_hook after_constraints

# CLOCK GATES
# Each clock gate goes to the centre of the flops that it drives, inside its pixel's region, so
# that its branch is short and the tree builder counts the gate's delay in that branch.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach gate $gates {
    set inst [[ord::get_db_block] findInst [get_full_name $gate]]
    set sinks [get_cells -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    set x 0
    set y 0
    set count 0
    foreach sink $sinks {
        set other [[ord::get_db_block] findInst [get_full_name $sink]]
        if {$other eq $inst} continue
        set box [$other getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} { error "clock gate [get_full_name $gate] drives no flop" }
    set box [$inst getBBox]
    $inst setLocation [expr {$x / $count - [$box getDX] / 2}] [expr {$y / $count - [$box getDY] / 2}]
    puts "GATE [get_full_name $gate] $count flops"
}
puts "GATES [llength $gates] placed at the centre of their flops"
detailed_placement
check_placement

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

source flow/viburnum/setup.tcl
source flow/viburnum/clock_tree.tcl
load_stage route
read_modes
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
read_spef $build/route.spef

# MISSES ON THE ROUTED DATABASE
# Only misses that remain with the extracted wires are mended here. The margin is small, so that the
# stage changes nothing on a database that the earlier repairs have closed.
set hold_margin 0.02
proc eco_slacks {} {
    list [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
proc logic_cells {} {
    llength [lsearch -all -inline -not -glob [lmap cell [get_cells *] { get_property $cell ref_name }] sg13g2_fill_*]
}
lassign [eco_slacks] setup_before hold_before
set cells_before [logic_cells]
puts "ECO before: setup $setup_before ns, hold $hold_before ns"

if {$setup_before < 0 || $hold_before < $hold_margin} {
    report_checks -path_delay min -format end -group_path_count 10
    report_checks -path_delay max -format end -group_path_count 5
    remove_fillers
    global_route -start_incremental
    if {$setup_before < 0} { repair_timing -setup -setup_margin 0.0 }
    if {$hold_before < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco.drc.rpt
    check_antennas -report_file $build/reports/eco.antenna.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
} else {
    puts "ECO no work: the routed database meets setup and the hold margin of $hold_margin ns"
}
save_stage eco

# PARASITICS
set extraction_options {}
run_hook before_extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build/eco.spef
read_spef $build/eco.spef
lassign [eco_slacks] setup_after hold_after
puts "ECO after: setup $setup_after ns, hold $hold_after ns, [expr {[logic_cells] - $cells_before}] cells added"
report_stage eco

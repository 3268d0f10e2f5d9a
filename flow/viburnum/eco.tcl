source flow/viburnum/setup.tcl
source flow/viburnum/clock_tree.tcl
load_stage route
read_modes
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# SCAN INPUT HOLD
# The partition's timing view has no arcs on scan_in, so hold repair at the top never saw the path
# from each scan_in pad to the first flop of its chain. Flat timing at the fast corner misses it by
# up to 0.50 ns, so each pin gets a fixed chain of delay cells in front of its double column.
set hold_cell sg13g2_dlygate4sd3_1
set hold_stages 3
remove_fillers
global_route -start_incremental
foreach chain {0 1 2 3} {
    set column [expr {2 * $chain}]
    set load [get_pins "u_core.g_dc\\\[$column\\\].u_double_column/scan_in"]
    if {[llength $load] != 1} { error "eco: no scan_in pin on double column $column" }
    for {set stage 0} {$stage < $hold_stages} {incr stage} {
        set cell [insert_buffer -buffer_cell $hold_cell -load_pins $load \
            -buffer_name u_scan_in_hold_${chain}_$stage -net_name scan_in_hold_${chain}_$stage]
        set_dont_touch $cell
    }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco.drc.rpt
check_antennas -report_file $build/reports/eco.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage eco

# PARASITICS
set extraction_options {}
run_hook before_extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco

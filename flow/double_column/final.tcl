source flow/double_column/setup.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

# FILL
# Fill cells alone, since decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage final

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners { read_spef -corner $corner $build/final.spef }
report_stage final

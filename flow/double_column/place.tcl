source flow/double_column/setup.tcl
load_stage floorplan
run_hook after_constraints

# GLOBAL PLACEMENT
# The strip is sized for about 70% density after scan, so the placer's target stays close above it.
set placement_density 0.74
global_placement -timing_driven -density $placement_density

# SCAN CHAIN
set flops {}
set twins [lmap {plain scan} $scan_flops { set scan }]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} { lappend flops $inst }
}
set chain [scan_order $flops]
scan_stitch $chain scan_in scan_out
file mkdir $build/reports
write_scan_chain $build/reports/scan_chain.txt $chain
global_placement -incremental -timing_driven -density $placement_density

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage place
run_hook after_place
save_stage place

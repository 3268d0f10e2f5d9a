source flow/double_column/setup.tcl

# One corner a session, since a view written with several corners loaded takes the slow corner's
# clock-to-output at every corner. The port drivers are left out of the views, because a driver
# named by the slow library would count in every arc.
set corners [list $::env(FLOW_CORNER)]
set views_without_drivers 1
set stage $::env(FLOW_STAGE)
set ::clock_tree_built [expr {$stage ne "floorplan" && $stage ne "place"}]
load_stage $stage
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# SCAN PORTS
# The view is written from the functional constraints, where scan_en is left free, so that each port
# keeps the arcs of the registers behind it in both modes: scan_in to the first scan flop, scan_en to
# every scan flop's enable and clock gate, and the last flop to scan_out. The setup and hold of these
# arcs hold whatever scan_en is, and the top times and repairs them in each of its modes.

file mkdir $build/views
write_timing_model -corner $::env(FLOW_CORNER) -library_name double_column_$::env(FLOW_CORNER) \
    $build/views/double_column_$::env(FLOW_CORNER).lib

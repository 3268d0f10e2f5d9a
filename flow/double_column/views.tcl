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
# The view serves both modes of the top and cannot hold scan_en, so scan arcs would be timed at the
# core period in functional mode. The scan inputs get no arcs, and the shift paths inside the
# partition are signed off at this level.
set_false_path -from [get_ports {scan_en scan_in}]

file mkdir $build/views
write_timing_model -corner $::env(FLOW_CORNER) -library_name double_column_$::env(FLOW_CORNER) \
    $build/views/double_column_$::env(FLOW_CORNER).lib

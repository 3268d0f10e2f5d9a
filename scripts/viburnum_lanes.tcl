source flow/viburnum/setup.tcl

# One corner a session, since with several loaded the forwarded clock's latency mixes corners.
set corner $::env(VIBURNUM_CORNER)
set stage $::env(VIBURNUM_STAGE)
set corners [list $corner]
read_platform_libraries
read_db $build/$stage.odb
set ::clock_tree_built 1
if {[info exists ::env(VIBURNUM_LANES_SDC)]} { set sdc $::env(VIBURNUM_LANES_SDC) }
read_sdc $sdc
set_platform_rc
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# LANE WINDOW
# Setup and hold at the board against lane_clk. The delay chain is centred when both slacks are equal,
# so the report gives the shift of lane_clk that would make them so.
set lanes [get_ports {lane_data[*]}]
set setup [get_property [lindex [find_timing_paths -to $lanes -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -to $lanes -path_delay min -sort_by_slack] 0] slack]
set line [format "LANES %s %s setup %.3f hold %.3f, lane_clk later by %.3f ns centres the window" \
    $stage $corner $setup $hold [expr {($hold - $setup) / 2}]]
puts $line
set report $build/reports/$stage.lanes.$corner.txt
if {[info exists ::env(VIBURNUM_LANES_OUT)]} { set report $::env(VIBURNUM_LANES_OUT) }
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream $line
close $stream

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

# PARASITICS
# The window is judged only with the stage's extraction. VIBURNUM_LANES_ESTIMATE=1 times placement
# estimates for the bad-input case of a database without one, and then never passes.
set estimate [expr {[info exists ::env(VIBURNUM_LANES_ESTIMATE)] && $::env(VIBURNUM_LANES_ESTIMATE) eq "1"}]
set spef $build/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} elseif {$estimate} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    puts "FAIL lanes $stage $corner: no extracted parasitics, $spef is missing"
    exit 1
}

# LANE WINDOW
# Setup and hold at the board against lane_clk. The delay chain is centred when both slacks are equal,
# so the report gives the shift of lane_clk that would make them so.
set lanes [get_ports {lane_data[*]}]
set setup_paths [find_timing_paths -to $lanes -path_delay max -sort_by_slack]
set hold_paths [find_timing_paths -to $lanes -path_delay min -sort_by_slack]
if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
    puts "FAIL lanes $stage $corner: no timed path to lane_data"
    exit 1
}
set setup [get_property [lindex $setup_paths 0] slack]
set hold [get_property [lindex $hold_paths 0] slack]
set line [format "LANES %s %s setup %.3f hold %.3f, lane_clk later by %.3f ns centres the window (%s)" \
    $stage $corner $setup $hold [expr {($hold - $setup) / 2}] $parasitics]

# VERDICT
# Both margins at the board must be >= 0.
set faults {}
if {$setup < 0} { lappend faults [format "setup margin %.3f ns below 0" $setup] }
if {$hold < 0} { lappend faults [format "hold margin %.3f ns below 0" $hold] }
if {$estimate} { lappend faults "placement estimates give no verdict" }
if {[llength $faults] == 0} {
    set verdict "PASS lanes $stage $corner"
} else {
    set verdict "FAIL lanes $stage $corner: [join $faults {, }]"
}
puts $line
puts $verdict
set report $build/reports/$stage.lanes.$corner.txt
if {[info exists ::env(VIBURNUM_LANES_OUT)]} { set report $::env(VIBURNUM_LANES_OUT) }
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream $line
puts $stream $verdict
close $stream
if {[llength $faults] > 0} { exit 1 }

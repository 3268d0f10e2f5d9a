source flow/viburnum/setup.tcl

# Setup at the slow corner and hold at the fast one, by the clock that captures, in both modes. The
# lanes are left to the lane check, since with two corners loaded lane_clk's latency mixes them.
set stage $::env(VIBURNUM_STAGE)
load_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_modes
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

set lanes [get_ports {lane_data[*]}]
set rows {}
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_property $path endpoint]
        if {[get_full_name $end] in [lmap port $lanes { get_full_name $port }]} continue
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
        dict lappend found $name [get_property $path slack]
    }
    dict for {clock slacks} $found {
        set worst [tcl::mathfunc::min {*}$slacks]
        set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min(0.0, $slack)} }]]
        lappend rows [format "%-8s %-11s %-6s %-9s %8.3f %9.3f %6d" $stage $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
            $clock $worst $total [llength [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]]]
    }
}
file mkdir $build/reports
set stream [open $build/reports/$stage.timing.txt w]
puts $stream [format "%-8s %-11s %-6s %-9s %8s %9s %6s" stage scene check clock wns tns failing]
foreach row $rows { puts $stream $row; puts "TIMING $row" }
close $stream

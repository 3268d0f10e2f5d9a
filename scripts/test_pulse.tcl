# Chip-level arrival of test_pulse at every front end's test pin, flat through both levels' routed
# netlists and the stitched SPEF, one corner a session.
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set column_dir $::env(FLAT_COLUMN)
set stage $::env(FLAT_STAGE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cells pads sram

# LIBRARIES AND NETLISTS
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach pad_lib $::env(FLAT_PAD_LIBS) { read_liberty $pad_lib }
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
read_liberty views/pixel_frontend_$cells.lib
read_verilog $column_dir/final.v
read_verilog $top_dir/$stage.v
link_design viburnum
read_spef $::env(FLAT_SPEF)

# CONSTRAINTS
# The grade's functional SDC without its own test_pulse lines, which split the path at the double
# column pins and cut its hold check. The pin is then bounded whole, to half a core period.
set source [open $::env(FLAT_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[string match *test_pulse* $line]} { incr dropped; continue }
    lappend kept $line
}
if {$dropped == 0} {
    puts "FAIL test pulse: $::env(FLAT_SDC) has no test_pulse line"
    exit 1
}
set filtered $::env(TEST_PULSE_OUT)/$corner.sdc
file mkdir [file dirname $filtered]
set stream [open $filtered w]
puts $stream [join $kept "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $filtered

set period [get_property [get_clocks clk_core] period]
set bound [expr {0.5 * $period}]
set pins [get_pins -hierarchical *u_frontend/test]
if {[llength $pins] != 256} {
    puts "FAIL test pulse: [llength $pins] front-end test pins, not 256"
    exit 1
}
set_input_delay 0.0 -clock clk_core [get_ports test_pulse]
set_max_delay $bound -ignore_clock_latency -from [get_ports test_pulse] -to $pins
set_min_delay 0.0 -ignore_clock_latency -from [get_ports test_pulse] -to $pins

# ARRIVALS
# One path to each pin, latest and earliest. The input delay is 0, so the arrival is the delay from
# the pin.
proc pin_arrivals {kind pins} {
    set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set arrivals {}
    foreach path $paths {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend arrivals [list $arrival [get_full_name [get_property $path endpoint]]]
    }
    return [lsort -real -index 0 $arrivals]
}
set latest [pin_arrivals max $pins]
set earliest [pin_arrivals min $pins]
if {[llength $latest] != 256 || [llength $earliest] != 256} {
    puts "FAIL test pulse: [llength $latest] latest and [llength $earliest] earliest arrivals timed, not 256"
    exit 1
}
lassign [lindex $latest end] last last_pin
lassign [lindex $earliest 0] first first_pin

# Per double column, for the records.
for {set column 0} {$column < 8} {incr column} {
    set low ""
    set high ""
    foreach entry $earliest {
        if {[string match "u_core.g_dc\\\[$column\\\].*" [lindex $entry 1]]} { set low [lindex $entry 0]; break }
    }
    foreach entry [lreverse $latest] {
        if {[string match "u_core.g_dc\\\[$column\\\].*" [lindex $entry 1]]} { set high [lindex $entry 0]; break }
    }
    puts [format "test pulse %s column %d: %.3f to %.3f ns" $corner $column $low $high]
}

# VERDICT
set line [format "test pulse %s: earliest %.3f ns, latest %.3f ns, spread %.3f ns, bound %.3f ns (core period %.3f)" \
    $corner $first $last [expr {$last - $first}] $bound $period]
puts $line
puts "test pulse $corner: latest at $last_pin, earliest at $first_pin"
if {$last > $bound} {
    puts [format "FAIL test pulse %s: latest arrival %.3f ns over the bound of %.3f ns" $corner $last $bound]
    exit 1
}
puts "PASS test pulse $corner"

# Worst slack through every pin of every double column, with the partition as its timing view or as its
# own routed netlist and parasitics. One corner and one mode a session.
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set view $::env(PORT_VIEW)
set top_dir $::env(PORT_TOP)
set column_dir $::env(PORT_COLUMN)
set stage $::env(PORT_STAGE)
set out $::env(PORT_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cells pads sram

# LIBRARIES AND NETLISTS
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach pad_lib $::env(PORT_PAD_LIBS) { read_liberty $pad_lib }
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
read_liberty views/pixel_frontend_$cells.lib
if {$view eq "flat"} {
    read_verilog $column_dir/final.v
} else {
    read_liberty $column_dir/views/double_column_$corner.lib
}
read_verilog $top_dir/$stage.v
link_design viburnum

# PARASITICS
# Flat timing reads the chip's stitched SPEF, in which each port net of a double column joins its top net.
if {$view eq "flat"} {
    read_spef $::env(PORT_SPEF)
} else {
    read_spef $top_dir/$stage.spef
}
set columns [get_cells -hierarchical -filter "ref_name == double_column" *]
if {[llength $columns] != 8} {
    puts "FAIL port timing: [llength $columns] double columns in the top's netlist, not 8"
    exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc constraints/viburnum_$mode.sdc
if {[info exists ::env(PORT_SDC)]} { set sdc $::env(PORT_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# PINS
# An input of the view ends its paths, so it is reached with -to; every other pin with -through. Each
# path group gives its own worst path, and the least slack of them counts.
set stream [open $out w]
puts $stream "pin,direction,check,slack_ns"
set counted 0
foreach column $columns {
    foreach pin [get_pins -of_objects $column] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {[get_property $pin name] eq "clk"} continue
        foreach check {max min} {
            if {$view eq "view" && $direction eq "input"} {
                set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
            } else {
                set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
            }
            set slack none
            if {[llength $paths]} {
                set slack [format %.4f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
            }
            puts $stream "$name,$direction,$check,$slack"
            incr counted
        }
    }
}
close $stream
puts "port timing $view $mode $corner: $counted pin checks written to $out"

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
proc worst_path {pin check through} {
    if {$through} {
        set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
    }
    set worst {}
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# The clock reconvergence credit of a path is read from the timer's own report of it, in which it
# stands as crpr in seconds. It is written as the slack that it adds, in ns.
proc path_credit {path} {
    sta::set_report_path_format json
    sta::with_output_to_variable report [list sta::report_path_end $path]
    sta::set_report_path_format full
    if {![regexp {"crpr": ([-+0-9.eE]+)} $report -> credit]} {
        puts "FAIL port timing: no clock reconvergence line in the report of [get_full_name [get_property $path endpoint]]"
        exit 1
    }
    return [format %.4f [expr {abs($credit) * 1e9}]]
}

set checks {}
foreach column $columns {
    foreach pin [get_pins -of_objects $column] {
        if {[get_property $pin name] eq "clk"} continue
        set through [expr {!($view eq "view" && [get_property $pin direction] eq "input")}]
        foreach check {max min} { lappend checks [list $pin $check $through] }
    }
}

# WITH THE CREDIT
set slack {}
set credit {}
foreach item $checks {
    lassign $item pin check through
    set path [worst_path $pin $check $through]
    if {$path eq ""} {
        dict set slack $item none
        dict set credit $item none
    } else {
        dict set slack $item [format %.4f [get_property $path slack]]
        dict set credit $item [path_credit $path]
    }
}

# WITHOUT THE CREDIT
# The view cannot carry the credit of a path that leaves a double column and comes back into it, since
# launch and capture share the column's own clock tree only in flat timing. Both runs are therefore also
# timed with the timer's credit switched off, and the comparison judges pessimism on those slacks.
set ::sta_crpr_enabled 0
set stream [open $out w]
puts $stream "pin,direction,check,slack_ns,crpr_ns,slack_no_crpr_ns"
foreach item $checks {
    lassign $item pin check through
    set path [worst_path $pin $check $through]
    set bare none
    if {$path ne ""} { set bare [format %.4f [get_property $path slack]] }
    puts $stream "[get_full_name $pin],[get_property $pin direction],$check,[dict get $slack $item],[dict get $credit $item],$bare"
}
close $stream
puts "port timing $view $mode $corner: [llength $checks] pin checks written to $out"

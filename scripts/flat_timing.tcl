# Flat timing of the chip: the top's routed netlist with each double column's own routed netlist and
# parasitics in place of its timing view. One corner and one mode a session, as the sign-off times them.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir $::env(FLAT_TOP)
set column_dir $::env(FLAT_COLUMN)
set stage $::env(FLAT_STAGE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cells pads sram

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach pad_lib $::env(FLAT_PAD_LIBS) { read_liberty $pad_lib }
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
read_liberty views/pixel_frontend_$cells.lib

# NETLISTS
read_verilog $column_dir/final.v
read_verilog $top_dir/$stage.v
link_design viburnum

# PARASITICS
# One SPEF of the chip, in which each port net of a double column joins its top net. Read under the
# instance's path, the block's SPEF would lose the wires of its port nets.
read_spef $::env(FLAT_SPEF)
set columns [get_cells -hierarchical -filter "ref_name == double_column" *]
if {[llength $columns] != 8} {
    puts "FAIL flat timing: [llength $columns] double columns in the top's netlist, not 8"
    exit 1
}
puts "flat: [llength $columns] double columns read with their own parasitics"

# CONSTRAINTS
set ::clock_tree_built 1
set sdc constraints/viburnum_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_CLASSES)]} {
    source scripts/timing_classes.tcl
    exit
}

# REPORTS
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 5 -fields {slew cap input_pins} -digits 3
report_worst_slack -$check -digits 3
report_tns -digits 3
# GATED BRANCHES
# The short paths from the pixels' gated flops into the column register and the end of column, and
# from the column register into the end of column, with the chip's whole clock tree.
set gated {}
set column {}
set eoc {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {u_pixel\.(hit|toa|tot_active|tot)(\[|\$)} $name]} {
        lappend gated $cell
    } elseif {[regexp {u_column_arbiter\.} $name]} {
        lappend column $cell
    } elseif {[regexp {u_end_of_column\.} $name]} {
        lappend eoc $cell
    }
}
puts "flat: [llength $gated] gated pixel flops, [llength $column] column registers, [llength $eoc] end-of-column registers"
foreach {from to} {gated column column eoc gated eoc} {
    set paths [find_timing_paths -path_delay $check -from [set $from] -to [set $to] -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "flat branch $mode $corner $check: $from to $to: no path"
        continue
    }
    set path [lindex $paths 0]
    puts "flat branch $mode $corner $check: $from to $to: [format %.3f [get_property $path slack]] ns at\
        [get_full_name [get_property $path endpoint]]"
}

set worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts "$verdict flat timing $mode $corner $check: worst slack [format %.3f $worst] ns, from $top_dir/$stage.v and $column_dir/final.v"
if {$verdict eq "FAIL"} { exit 1 }

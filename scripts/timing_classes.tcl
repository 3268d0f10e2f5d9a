# Worst setup path of each path class across the levels, sourced by flat_timing.tcl once the chip is
# linked and constrained (FLAT_CLASSES=1). One line a class: its slack, start and end.
proc class_registers {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} { lappend cells $cell }
    }
    return $cells
}

set negative_classes {}
proc class_line {name path} {
    if {$path eq ""} {
        puts "class $name: no path"
        return
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts [format "class %s: %.3f ns from %s to %s" $name $slack $start $end]
    if {$slack < 0 && $name ne "near"} { lappend ::negative_classes [format "%s %.3f ns" $name $slack] }
}

proc class_worst {name args} {
    class_line $name [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$args] 0]
}

# REGISTER GROUPS
set pixels [class_registers {u_double_column/g_sp\[[0-9]+\]\.u_superpixel\.g_px\[[0-9]+\]\.u_pixel\.}]
set arbiters [class_registers {u_double_column/u_column_arbiter\.}]
set ends_of_column [class_registers {u_core\.g_eoc\[[0-9]+\]\.u_end_of_column\.}]
set loader [class_registers {u_core\.u_config_loader\.}]
set core_reset [class_registers {u_core\.u_clock_reset\.u_core_sync\.second_stage}]
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
set column_done [get_pins u_core.g_dc*.u_double_column/column_done]
set all_done [get_pins u_core.g_dc*.u_double_column/all_done]
set column_reset [get_pins u_core.g_dc*.u_double_column/rst_n]
set sram_a [get_pins u_core.g_eoc*.u_hit_buffer.u_sram/A_*]

puts "class groups: [llength $pixels] pixel, [llength $arbiters] column and [llength $ends_of_column] end of column registers, [llength $gates] gates, [llength $sram_a] SRAM port A pins"
foreach {name group} [list pixels $pixels arbiters $arbiters ends_of_column $ends_of_column loader $loader core_reset $core_reset gates $gates column_done $column_done all_done $all_done column_reset $column_reset sram_a $sram_a] {
    if {[llength $group] == 0} {
        puts "FAIL class groups: no $name"
        exit 1
    }
}

# CLASSES
class_worst pixel_to_column_register -from $pixels -to $arbiters
class_worst grant_to_pixel -from $arbiters -to $pixels
class_worst gate_enable -to $gates
class_worst column_done_to_all_done -through $column_done -through $all_done
class_worst all_done_in -through $all_done
class_worst core_reset_to_columns -from $core_reset -through $column_reset
class_worst end_of_column_to_sram_a -from $ends_of_column -to $sram_a
class_worst config_loader -from $loader
class_worst into_config_loader -to $loader

# NEAR MISSES
# Every endpoint within 0.3 ns of failing, worst first.
set near [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.3]
puts "class near_misses: [llength $near] endpoints under 0.3 ns"
foreach path [lrange $near 0 29] { class_line near $path }

# VERDICT
# Every class must meet setup; the near misses are listed for the records only.
if {[llength $negative_classes] > 0} {
    puts "FAIL classes: [join $negative_classes {, }]"
    exit 1
}
puts "PASS classes: every class meets setup"

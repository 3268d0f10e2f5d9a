# Clock arrivals and short-path hold of the double column's gated branches, at one corner a session.
set corner $::env(COLUMN_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]

# DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty views/pixel_frontend_$cells.lib
read_verilog $::env(COLUMN_NETLIST)
link_design double_column
read_spef $::env(COLUMN_SPEF)
set ::clock_tree_built 1
set sdc constraints/double_column_func.sdc
if {[info exists ::env(COLUMN_SDC)]} { set sdc $::env(COLUMN_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLASSES
# A register's class is the gate that its clock passes: a pixel's counter gate, a superpixel's
# configuration gate, or none.
proc register_class {name} {
    if {[regexp {u_pixel\.(hit|toa|tot_active|tot)(\[|\$|_reg)} $name]} { return pixel_gated }
    if {[regexp {u_pixel\.(trim|mask)(\[|\$|_reg)} $name]} { return config_gated }
    if {[regexp {u_pixel\.(u_disc_sync|disc_last)} $name]} { return synchronizer }
    if {[regexp {u_column_arbiter\.} $name]} { return arbiter }
    return other
}

set out [open $::env(COLUMN_OUT) w]
puts $out "kind\tclass\tpin\tarrival_ns\tslew_ns"
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    puts $out [join [list register [register_class $name] $name \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] \t]
}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set class [expr {[string match *u_pixel* [get_full_name $gate]] ? "pixel_gated" : "config_gated"}]
    foreach name {CLK GCLK} {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
        puts $out [join [list gate_$name $class [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] \t]
    }
}

# SHORT PATHS
# Worst hold and setup slack of the paths that cross between the gated and the free branches.
proc registers_of {class} {
    set found {}
    foreach cell [all_registers] {
        if {[register_class [get_full_name $cell]] eq $class} { lappend found $cell }
    }
    return $found
}
foreach {from to} {synchronizer pixel_gated pixel_gated pixel_gated pixel_gated arbiter arbiter pixel_gated} {
    foreach {through pin_name} {data D scan SCD} {
        set ends [get_pins -of_objects [registers_of $to] -filter "lib_pin_name == $pin_name"]
        foreach delay {min max} {
            set path [find_timing_paths -path_delay $delay -from [registers_of $from] -to $ends -group_path_count 1]
            if {[llength $path] == 0} {
                puts $out [join [list path_$delay "$from>$to/$through" none none -] \t]
                continue
            }
            set path [lindex $path 0]
            puts $out [join [list path_$delay "$from>$to/$through" [get_full_name [get_property $path endpoint]] \
                [get_property $path slack] -] \t]
        }
    }
}
foreach delay {min max} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins -of_objects \
        [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"] \
        -group_path_count 1] 0]
    puts $out [join [list path_$delay "enable>gate/GATE" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] -] \t]
}
close $out
puts "column clock: written $::env(COLUMN_OUT)"

# SUPPLY NETS
foreach {name type} {VDD POWER VSS GROUND VDDA POWER VSSA GROUND} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {.*u_frontend$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {.*u_frontend$} -pin_pattern {^VSSA$} -ground
global_connect

# GRID
# Metal1 rails under TopMetal1 stripes along the column, which are the block's supply pins. The top
# joins them from its TopMetal2 straps between the bump pad rows. A stripe's offset is its centre line.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# VDD and VSS run in the middle of the strip, between the two columns of bump pads.
set stripe_width 6.0
set stripe_gap 6.0
set middle [expr {$width / 2}]
set offset [expr {($stripe_gap + $stripe_width) / 2}]
foreach {name x} [list VSS [expr {$middle - $offset}] VDD [expr {$middle + $offset}]] {
    add_pdn_stripe -grid core -layer $supply_layer -nets $name -width $stripe_width -offset $x \
        -pitch $width -number_of_straps 1 -extend_to_boundary
}

# VDDA and VSSA run over the front ends, one on each side of the sensor via stack, mirrored on the right.
# They keep 2 um from the die edge, so that stripes of abutting columns stay apart, and 3.3 um from the
# stack, because the grid builder cuts a stripe that comes within twice the TopMetal1 spacing of it.
foreach entry $frontends {
    if {[lindex $entry 2] == 0} { lassign [frontend_stack [lindex $entry 0]] stack_x0 - stack_x1 -; break }
}
set outer_span [list 2.0 [expr {$stack_x0 - 3.3}]]
set inner_span [list [expr {$stack_x1 + 3.3}] $frontend_width]
set analog_width 4.0
foreach span [list $outer_span $inner_span] {
    set analog_width [expr {min($analog_width, [lindex $span 1] - [lindex $span 0])}]
}
if {$analog_width < 1.64} { error "pdn: no room for VDDA and VSSA beside the sensor via stack" }
set outer [expr {([lindex $outer_span 0] + [lindex $outer_span 1]) / 2}]
set inner [expr {([lindex $inner_span 0] + [lindex $inner_span 1]) / 2}]
foreach {name x} [list VDDA $outer VSSA $inner VSSA [expr {$width - $inner}] VDDA [expr {$width - $outer}]] {
    add_pdn_stripe -grid core -layer $supply_layer -nets $name -width $analog_width -offset $x \
        -pitch $width -number_of_straps 1 -extend_to_boundary
}

# A Metal5 strap in the bottom pixel row joins the two VDDA stripes, and one in the top pixel row joins
# VSSA. Each runs midway between two rails, clear of the vias of the VDD and VSS stripes, and 1 um clear
# of the front ends' supply pins and Metal5 obstructions, where the front ends' own vias land.
set keep_clear {}
set frontend_supply_layer ""
foreach mterm [$frontend getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend keep_clear [list [$box yMin] [$box yMax]]
            set frontend_supply_layer [[$box getTechLayer] getName]
        }
    }
}
foreach obstruction [$frontend getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "Metal5"} { lappend keep_clear [list [$obstruction yMin] [$obstruction yMax]] }
}
proc clear_of_frontend {y frontend_y keep_clear} {
    foreach span $keep_clear {
        lassign [lmap value $span { expr {$frontend_y + [ord::dbu_to_microns $value]} }] low high
        if {$y + 0.45 > $low - 1.0 && $y - 0.45 < $high + 1.0} { return 0 }
    }
    return 1
}
set join_y {}
for {set row 1} {$row < $rows_per_pixel} {incr row} {
    set y [expr {($row + 0.5) * $row_height}]
    if {[clear_of_frontend $y $frontend_y $keep_clear]} { dict set join_y VDDA $y; break }
}
set top_frontend_y [expr {($pixel_rows - 1) * $pitch_y + $frontend_y}]
for {set row 1} {$row < $rows_per_pixel} {incr row} {
    set y [expr {$height - ($row + 0.5) * $row_height}]
    if {[clear_of_frontend $y $top_frontend_y $keep_clear]} { dict set join_y VSSA $y; break }
}
if {[dict size $join_y] != 2} { error "pdn: no clear place for the Metal5 straps of VDDA and VSSA" }
dict for {name y} $join_y {
    add_pdn_stripe -grid core -layer Metal5 -nets $name -width 0.9 -offset $y -pitch $height \
        -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_layer]
pdngen

# FRONT END SUPPLIES
# Front ends take VDDA and VSSA from the stripes above them, at their own supply pins. Their grid is
# built in a second pass over the finished core grid, because a macro grid in the same pass cuts the
# core grid's Metal5 straps where they cross the front ends.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}
define_pdn_grid -existing -name core_built
define_pdn_grid -name frontend -macro -cells $frontend_master -grid_over_boundary -halo 0 -voltage_domains CORE
if {$frontend_supply_layer ne $supply_layer} {
    add_pdn_connect -grid frontend -layers [list $frontend_supply_layer $supply_layer]
}
pdngen

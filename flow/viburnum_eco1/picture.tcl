foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# ECO REGION
# The box around the cells that the ECO added, with a margin.
set block [ord::get_db_block]
set names {}
set stream [open $::env(ECO_CELLS)]
while {[gets $stream line] >= 0} {
    if {$line ne ""} { dict set names $line 1 }
}
close $stream
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} continue
    lappend added $inst
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
if {![llength $added]} { error "eco picture: none of the listed cells is in the DEF" }
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}]
# The picture cannot highlight without a display, so the other standard cells are left out of it:
# the region shows the added cells among the macros and every wire.
set others 0
foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]} continue
    odb::dbInst_destroy $inst
    incr others
}
save_image -area $area -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $::env(FLOW_PICTURE)
puts "eco picture: [llength $added] cells in [format {%.0f x %.0f um} [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]"

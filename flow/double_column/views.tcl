source flow/double_column/setup.tcl

# One corner a session, since a view written with several corners loaded takes the slow corner's
# clock-to-output at every corner. The port drivers are left out of the views, because a driver
# named by the slow library would count in every arc.
set corners [list $::env(FLOW_CORNER)]
set views_without_drivers 1
set stage $::env(FLOW_STAGE)
set ::clock_tree_built [expr {$stage ne "floorplan" && $stage ne "place"}]
load_stage $stage
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -corner $::env(FLOW_CORNER) -library_name double_column_$::env(FLOW_CORNER) \
    $build/views/double_column_$::env(FLOW_CORNER).lib
# ABSTRACT
# Every layer that the block uses is closed over its whole area, and the reserved bump pads and links
# are added as they are, so that the top's TopMetal2 straps can pass between the pad rows.
if {$::env(FLOW_CORNER) eq "slow"} {
    set lef $build/views/double_column.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set reserved {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        lappend reserved [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
    }
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set text [string map [list "  OBS\n" "  OBS\n    LAYER TopMetal2 ;\n[join $reserved \n]\n"] $text]
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
}

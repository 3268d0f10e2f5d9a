source flow/double_column/setup.tcl
read_db $build/$::env(FLOW_STAGE).odb

# ABSTRACT
# Every layer that the block uses is closed over its whole area but TopMetal2, which belongs to the
# top. There the reserved bump pads and links and the front ends' own keep-outs are given as they
# are, so that the top's TopMetal2 straps can pass between the pad rows.
set lef $build/views/double_column.lef
write_abstract_lef -bloat_occupied_layers $lef

set reserved {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "TopMetal2"} continue
        set box [odb::Rect]
        $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        [$inst getTransform] apply $box
        lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The written TopMetal2 obstruction is replaced by the keep-outs above.
set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obstructions 0
set skipping 0
foreach line $lines {
    set words [string map {";" ""} $line]
    if {[string trim $line] eq "OBS"} {
        set in_obstructions 1
        lappend kept $line "    LAYER TopMetal2 ;"
        foreach box $reserved {
            lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { ord::dbu_to_microns $value }]]
        }
        continue
    }
    if {$in_obstructions && [lindex $words 0] eq "LAYER"} { set skipping [expr {[lindex $words 1] eq "TopMetal2"}] }
    if {$in_obstructions && [string trim $line] eq "END"} { set in_obstructions 0; set skipping 0 }
    if {!$skipping} { lappend kept $line }
}
set stream [open $lef w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "VIEWS abstract with [llength $reserved] TopMetal2 keep-outs"

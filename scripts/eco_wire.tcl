# Dump of a routed database for the ECO's wire-length record (scripts/eco_wire.py): every net's routed
# length and pins, and every cell's place and kind. One database a session.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set out [open $::env(WIRE_OUT) w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts $out [join [list net [$net getName] [$net getSigType] [ord::dbu_to_microns $length] [join $pins " "]] \t]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}
close $out

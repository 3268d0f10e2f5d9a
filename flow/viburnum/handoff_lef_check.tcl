read_db $::env(HANDOFF_DB)
read_lef -library $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set design [$block getName]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL chip LEF: no macro $design in $::env(HANDOFF_LEF)"
    exit 1
}
set faults {}

# OUTLINE
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "the macro is [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
        the die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
}

# PADS
# A supply pad is bonded on its own supply pin (sg13g2_IOPadVdd on vdd), every other pad on its pad pin.
set pads {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $name]} continue
    set kind [string range $name [string length sg13g2_IOPad] end]
    set pin [expr {$kind in {Vdd Vss IOVdd IOVss} ? [string tolower $kind] : "pad"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        lappend faults "the pin $pin of pad [$inst getName] is on no net"
        continue
    }
    dict set pads [$inst getName] [list [$net getName] [$inst getBBox]]
}
if {[dict size $pads] != $::env(HANDOFF_BOND_PADS)} {
    lappend faults "the database has [dict size $pads] I/O pads, not $::env(HANDOFF_BOND_PADS)"
}

# PINS
# Each pin shape must stand beside exactly one pad, outside the ring, on that pad's net.
set gap_limit [ord::microns_to_dbu $::env(HANDOFF_BOND_GAP)]
set count 0
set nets {}
set bonded {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr count
            set nearest ""
            set best $gap_limit
            dict for {pad data} $pads {
                set pad_box [lindex $data 1]
                set dx [expr {max(0, max([$pad_box xMin] - [$box xMax], [$box xMin] - [$pad_box xMax]))}]
                set dy [expr {max(0, max([$pad_box yMin] - [$box yMax], [$box yMin] - [$pad_box yMax]))}]
                if {max($dx, $dy) <= $best} {
                    set best [expr {max($dx, $dy)}]
                    set nearest $pad
                }
            }
            set where "([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
            if {$nearest eq ""} {
                lappend faults "pin $name at $where is beside no pad"
                continue
            }
            set net [lindex [dict get $pads $nearest] 0]
            if {$net ne $name} { lappend faults "pin $name at $where is at pad $nearest on net $net" }
            if {$nearest in $bonded} { lappend faults "pad $nearest has more than one pin" }
            lappend bonded $nearest
            if {$name ni $nets} { lappend nets $name }
        }
    }
}
foreach pad [dict keys $pads] {
    if {$pad ni $bonded} { lappend faults "pad $pad has no pin" }
}
if {$count != $::env(HANDOFF_BOND_PADS)} { lappend faults "the macro has $count pin shapes, not $::env(HANDOFF_BOND_PADS)" }

foreach fault $faults { puts "FAIL chip LEF: $fault" }
if {[llength $faults]} { exit 1 }
puts "chip LEF: $count bond pads on [llength $nets] nets, each beside its pad and on its net"

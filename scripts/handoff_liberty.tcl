set cell $::env(HANDOFF_CELL)
set faults {}

# PORTS OF THE ABSTRACT
set ports {}
set stream [open $::env(HANDOFF_CELL_LEF)]
set in_macro 0
foreach line [split [read $stream] "\n"] {
    set words [string map {";" ""} $line]
    switch -- [lindex $words 0] {
        MACRO { set in_macro [expr {[lindex $words 1] eq $cell}] }
        PIN { if {$in_macro} { set pin [lindex $words 1]; set direction INOUT; set use SIGNAL } }
        DIRECTION { if {$in_macro} { set direction [lindex $words 1] } }
        USE { if {$in_macro} { set use [lindex $words 1] } }
        END {
            if {[lindex $words 1] eq $cell} { set in_macro 0 }
            if {$in_macro && [info exists pin] && [lindex $words 1] eq $pin} {
                if {$use ni {POWER GROUND}} {
                    dict set ports $pin [dict get {INPUT input OUTPUT output INOUT bidirect} $direction]
                }
                unset pin
            }
        }
    }
}
close $stream
if {![dict size $ports]} {
    puts "FAIL Liberty: $::env(HANDOFF_CELL_LEF) has no signal pins of $cell"
    exit 1
}

# EACH CORNER
if {![llength $::env(HANDOFF_LIBERTY)]} {
    puts "FAIL Liberty: no Liberty file of $cell is given"
    exit 1
}
set tables {}
foreach file $::env(HANDOFF_LIBERTY) {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    if {[catch {read_liberty $file} message]} {
        lappend faults "[file tail $file] does not read: $message"
        continue
    }
    set library [lindex [lmap name [lmap library [get_libs *] { get_name $library }] {
        expr {$name in $before ? [continue] : $name}
    }] 0]
    if {[llength [get_lib_cells -quiet $library/$cell]] != 1} {
        lappend faults "[file tail $file] has no cell $cell"
        continue
    }

    # A bus is given as a whole and bit by bit, and only the bits are compared.
    set pins {}
    set names [lmap pin [get_lib_pins $library/$cell/*] { get_name $pin }]
    foreach pin [get_lib_pins $library/$cell/*] {
        set name [get_name $pin]
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        dict set pins $name [get_property $pin direction]
    }
    foreach name [lsort [dict keys $ports]] {
        if {![dict exists $pins $name]} {
            lappend faults "[file tail $file] has no pin $name"
        } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
            lappend faults "[file tail $file] has $name as [dict get $pins $name], the abstract as [dict get $ports $name]"
        }
    }
    foreach name [lsort [dict keys $pins]] {
        if {![dict exists $ports $name]} { lappend faults "[file tail $file] has pin $name, which the abstract lacks" }
    }

    # A view written with another corner loaded repeats that corner's tables.
    set stream [open $file]
    set values [regexp -all -inline {values\s*\([^)]*\)} [read $stream]]
    close $stream
    if {[llength $values]} {
        dict for {other other_values} $tables {
            if {$values eq $other_values} { lappend faults "[file tail $file] has the same tables as $other" }
        }
        dict set tables [file tail $file] $values
    }
    puts "Liberty: [file tail $file] holds $cell with [dict size $pins] pins and [llength $values] tables"
}

foreach fault $faults { puts "FAIL Liberty: $fault" }
if {[llength $faults]} { exit 1 }
puts "Liberty: every view of $cell reads, with the pins of its abstract"

proc check_fail {message} {
    puts "CHECK FAIL $message"
    incr ::check_failures
}

proc check_pass {message} {
    puts "CHECK PASS $message"
}

# CONSTRAINTS
# While an SDC is read, each object query that finds nothing is noted, and so is every start point of a
# set_max_delay, which bounds an asynchronous source.
proc watch_queries {} {
    set ::unmatched {}
    set ::bounded_sources {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command ::checked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::checked_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
            return $found
        }]
    }
    rename ::set_max_delay ::checked_set_max_delay
    proc ::set_max_delay {args} {
        set index [lsearch -exact $args -from]
        if {$index >= 0} {
            foreach object [lindex $args $index+1] { lappend ::bounded_sources [get_full_name $object] }
        }
        ::checked_set_max_delay {*}$args
    }
}

proc check_queries {file} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks set_max_delay} {
        rename ::$command {}
        rename ::checked_$command ::$command
    }
    if {[llength $::unmatched]} {
        check_fail "constraints: [llength $::unmatched] queries in $file match nothing: [join $::unmatched {; }]"
    } else {
        check_pass "constraints: every query in $file matches"
    }
}

# An endpoint that only bounded asynchronous sources reach, such as a synchronizer's first stage behind
# a macro output without timing arcs, is constrained by that bound.
proc bounded_endpoint {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { return 0 }
    set sources [get_fanin -to $pins -startpoints_only]
    if {![llength $sources]} { return 0 }
    foreach source $sources {
        if {[get_full_name $source] ni $::bounded_sources} { return 0 }
    }
    return 1
}

# Ports that carry analog signals have no timing and are left out.
proc check_constraints {name analog_ports} {
    set file $::build/reports/$name.check_setup.rpt
    file mkdir [file dirname $file]
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
        -generated_clocks > $file
    set stream [open $file]
    set faults {}
    set heading ""
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s+(\S+)} $line -> object]} {
            set analog 0
            foreach pattern $analog_ports { if {[string match $pattern $object]} { set analog 1 } }
            if {[string match "*unconstrained endpoints*" $heading] && [bounded_endpoint $object]} continue
            if {!$analog} { lappend faults "$heading $object" }
        } elseif {[string trim $line] ne ""} {
            set heading [string trim $line]
        }
    }
    close $stream
    if {[llength $faults]} {
        check_fail "constraints: [llength $faults] faults from check_setup, such as [lindex $faults 0] (see $file)"
    } else {
        check_pass "constraints: no unconstrained endpoint, missing port delay, unclocked register or loop"
    }
}

# SUPPLIES
# Every supply pin of every instance is on a net, and each supply net has its block pins.
proc check_supplies {nets} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        check_fail "supplies: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
    } else {
        check_pass "supplies: every supply pin is connected"
    }
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            check_fail "supplies: $name has no block pin"
        } elseif {[catch {check_power_grid -net $name -floorplanning} message]} {
            check_fail "supplies: $name grid is not joined ($message)"
        } else {
            check_pass "supplies: $name has pins and a joined grid"
        }
    }
}

# MACROS
proc check_macros {name} {
    set file $::build/reports/$name.check_placement.rpt
    file mkdir [file dirname $file]
    set failed [catch {check_placement -verbose -report_file_name $file} message]
    set unplaced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { lappend unplaced [$inst getName] }
    }
    if {$failed} {
        check_fail "placement: check_placement failed ($message)"
    } elseif {[llength $unplaced]} {
        check_fail "placement: [llength $unplaced] macros are not fixed, such as [lindex $unplaced 0]"
    } else {
        check_pass "placement: legal, every macro fixed"
    }
}

proc check_summary {} {
    if {$::check_failures} {
        puts "CHECKS FAILED: $::check_failures"
        exit 1
    }
    puts "CHECKS PASSED"
}

set check_failures 0

set step $::env(PLAIN_STEP)
set work $::env(PLAIN_WORK)
set spef $::env(PLAIN_SPEF)

# DESIGN
# One corner a session, as the sign-off times them.
foreach lib $::env(PLAIN_LIBS) { read_liberty $lib }
read_verilog $::env(PLAIN_NETLIST)
link_design $::env(PLAIN_LEVEL)
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation

# CONSTRAINTS
# The source SDC measures its budgets on the built tree. The plain one must stand without those procedures.
if {$step eq "source"} {
    set ::clock_tree_built 1
    source $::env(PLAIN_SDC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
} else {
    read_sdc $::env(PLAIN_SDC)
    foreach procedure {at_mean_arrival mean_clock_arrival} {
        if {[info commands $procedure] ne ""} { error "$procedure is defined after reading $::env(PLAIN_SDC)" }
    }
}

# Once an SDC has asked for an arrival, the timer keeps the reduced nets of that moment, so the
# parasitics are read again to time the loads that the SDC set after it.
read_spef $spef

proc name {object} { expr {$object in {NULL {}} ? "none" : [get_full_name $object]} }
proc ns {value} { format %.6f $value }

# WRITTEN CONSTRAINTS
# Each reference pin that the budgets count from, with its clock arrival at this corner.
if {$step eq "source"} {
    write_sdc -no_timestamp -digits 6 $work/written.sdc
    set stream [open $work/written.sdc]
    set written [read $stream]
    close $stream
    set stream [open $work/references.tsv w]
    foreach reference [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $written]] {
        regexp {\{([^\}]+)\}} $reference -> label
        set pin [get_pins $label]
        foreach clock [get_property $pin clocks] {
            set edges [list [sta::time_sta_ui [$clock time rise]] [sta::time_sta_ui [$clock time fall]]]
            set arrivals [lmap key {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} { get_property $pin $key }]
            puts $stream [join [list $label [name $clock] {*}$edges {*}$arrivals] \t]
        }
    }
    close $stream
}

# SLACKS
# Worst slack of every clock and check, then of every port, where the budgets act.
set stream [open $work/$step.slacks.tsv w]
set worst {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set role [string map {" " _} [$end check_role]]
        if {[$end is_path_delay]} { set role ${side}_delay }
        set key [list clock [name [get_property $end endpoint_clock]] $side $role]
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
}
dict for {key slack} $worst { puts $stream [join [concat $key [ns $slack]] \t] }

set sources {}
foreach clock [all_clocks] { lappend sources {*}[lmap pin [get_property $clock sources] { name $pin }] }
foreach port [concat [all_inputs] [all_outputs]] {
    set label [name $port]
    if {$label in $sources} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set end [lindex [find_timing_paths $direction $port -path_delay $side] 0]
        puts $stream [join [list port $label $side [expr {$end eq "" ? "none" : [ns [get_property $end slack]]}]] \t]
    }
}
close $stream
puts "plain sdc session $step done"

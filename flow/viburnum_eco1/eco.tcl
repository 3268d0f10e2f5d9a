source flow/viburnum/setup.tcl
source flow/viburnum/clock_tree.tcl
source flow/common/scan.tcl
source flow/viburnum/scan.tcl

file mkdir $build/reports
set start_db $::env(ECO_START_DB)

# The functional SDC of the start with the ECO's own constraints after it.
set sdc $::env(ECO_SDC)
dict set sdc_modes func $sdc
set start_chains $::env(ECO_START_CHAINS)
set patch $::env(ECO_PATCH)

read_platform_libraries
read_db $start_db
read_sdc $sdc
set_platform_rc
set_platform_dont_use
read_modes
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# START STATE
# Every cell of the start is recorded with its placement status, so that only the patch's cells move.
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} { dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
}

# The start holds some nets and cells untouchable, which would also bar the patch's edits. They are
# freed here and held again before the database is written.
set untouchable_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouchable_nets [$net getName]
        $net setDoNotTouch 0
    }
}
set untouchable_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable_cells [$inst getName]
        $inst setDoNotTouch 0
    }
}

remove_fillers
global_route -start_incremental

# PATCH
# The patch names its cells, registers and nets; leaves and endpoints are found in the database by name.
set new_insts {}
set new_registers {}
set touched_nets {}
set swept_candidates {}
set register_clocks {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc patch_net {kind args} {
    switch -- $kind {
        new {
            set name [lindex $args 0]
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
        }
        net {
            set net [$::block findNet [lindex $args 0]]
            if {$net eq "NULL"} { error "eco: no net [lindex $args 0]" }
        }
        pin {
            lassign $args name pin
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco1_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set net [[$::block findBTerm [lindex $args 0]] getNet]
        }
        default { error "eco: unknown net reference $kind" }
    }
    touch $net
    return $net
}

proc eco_register {name master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: could not create $name" }
    [$inst findITerm SCE] connect [pad_core_net u_pad_right_scan_en p2c]
    lappend ::new_insts $inst
    lappend ::new_registers $inst
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: could not create $name" }
    lappend ::new_insts $inst
}

proc eco_connect {name pin kind args} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
    $iterm connect [patch_net $kind {*}$args]
}

proc eco_clock {name pad} {
    dict set ::register_clocks $name [dict get $::scan_clock_pads $pad]
}

proc eco_endpoint {name pin kind args} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} { lappend ::swept_candidates [$old getName] }
    $iterm disconnect
    $iterm connect [patch_net $kind {*}$args]
}

# A substituted net keeps its loads and gets the patch's logic as its driver, while its old driver
# goes on a net of its own, which the patch may read and the sweep otherwise removes.
proc eco_split {name split} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "eco: net $name has no driver" }
    set other [odb::dbNet_create $::block $split]
    $driver disconnect
    $driver connect $other
    touch $net
    touch $other
}

proc eco_sweep {name} {
    lappend ::swept_candidates $name
}

source $patch
puts "ECO patch: [llength $new_insts] cells, [llength $new_registers] of them registers"

# SWEEP
# Logic that drives nothing any more is removed, working back from the nets that lost a load. Antenna
# diodes count as no load, and go with their net.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} { return 0 }
    if {[string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} { return 0 }
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$outputs > 0}]
}

proc net_loaded {net} {
    if {[$net getBTermCount] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { return 1 }
    }
    return 0
}

set removed {}
proc sweep {names} {
    while {[llength $names]} {
        set net [$::block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || [net_loaded $net]} continue
        set driver [driver_inst $net]
        if {$driver ne "" && ![logic_cell $driver]} continue
        if {$driver ne ""} {
            set dead 1
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [net_loaded [$iterm getNet]]} { set dead 0 }
            }
            if {!$dead} continue
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                    touch $input
                    lappend names [$input getName]
                }
            }
            lappend ::removed [$driver getName]
            odb::dbInst_destroy $driver
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend ::removed [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# PLACEMENT
# A new cell starts at the mean place of the placed cells that it connects to, in a few rounds so that
# cells reached only through other new cells find a place too. Detailed placement then moves it to
# free sites, with every start cell locked.
proc connected_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lappend places [$neighbour getLocation]
        }
    }
    return $places
}

proc place_new_cells {insts} {
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $insts {
            if {[$inst isPlaced]} continue
            set places [connected_places $inst]
            if {![llength $places]} continue
            set x 0
            set y 0
            foreach place $places {
                set x [expr {$x + [lindex $place 0]}]
                set y [expr {$y + [lindex $place 1]}]
            }
            $inst setLocation [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $insts {
        if {![$inst isPlaced]} { error "eco: no place for [$inst getName]" }
    }

}

# Repair may nudge a start cell off a sagging rail. Every start cell goes back to its own place
# before the new cells are legalized around it.
proc legalize_new_cells {} {
    set restored 0
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $place x y orient
        lassign [$inst getLocation] ix iy
        if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
    }
    if {$restored} { puts "ECO start cells put back in place: $restored" }
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {400 100}
    foreach inst $held { $inst setPlacementStatus PLACED }
}

sweep $swept_candidates
place_new_cells $new_insts

# CLOCKS
# A new register takes the leaf clock net of the nearest start register of its own clock.
set start_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [dict exists $start_cells [$inst getName]]} {
        dict lappend start_flops [clock_domain $inst CLK] $inst
    }
}
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} { set best $other; set best_distance $distance }
    }
    return $best
}
# The leaf buffers of the start drive at most eight registers each, the design's fanout limit. The new
# registers therefore get leaf buffers of their own, eight registers at most each, driven from the
# net that drives the leaf buffer nearest to them, so that they sit at the same depth of the tree as
# the registers around them. The scan enable is taken the same way, from the nearest start register's
# leaf of the scan enable tree, and repaired below with the patch's nets.
set clock_fanout 8
# The net above the leaf buffer nearest to a register that still drives fewer than eight pins.
proc clock_parent {inst flops} {
    lassign [$inst getLocation] x y
    set order [lsort -real -index 0 [lmap flop $flops {
        lassign [$flop getLocation] fx fy
        list [expr {abs($fx - $x) + abs($fy - $y)}] $flop
    }]]
    foreach entry $order {
        set leaf [driver_inst [[[lindex $entry 1] findITerm CLK] getNet]]
        set parent [[signal_iterm $leaf input] getNet]
        set loads 0
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads < $::clock_fanout} { return $parent }
    }
    error "eco: no clock net with room near [$inst getName]"
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no $direction pin"
}
set clock_buffers {}
set added_clock_cells {}
foreach clock [lsort -unique [dict values $register_clocks]] {
    set pending {}
    dict for {name domain} $register_clocks {
        if {$domain eq $clock} { lappend pending [find_inst $name] }
    }
    set group_index 0
    while {[llength $pending]} {
        set seed [lindex $pending 0]
        set group [list $seed]
        set pending [lrange $pending 1 end]
        while {[llength $group] < $clock_fanout && [llength $pending]} {
            set next [nearest $seed $pending]
            lappend group $next
            set pending [lsearch -all -inline -not -exact $pending $next]
        }
        set parent [clock_parent $seed [dict get $start_flops $clock]]
        set leaf [driver_inst [[[nearest $seed [dict get $start_flops $clock]] findITerm CLK] getNet]]
        set name "eco1_clock_${clock}_$group_index"
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [signal_iterm $buffer input] connect $parent
        [signal_iterm $buffer output] connect $net
        set x 0
        set y 0
        foreach inst $group {
            [$inst findITerm CLK] connect $net
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix / [llength $group]}]
            set y [expr {$y + $iy / [llength $group]}]
            set sce_source [nearest $inst [dict get $start_flops $clock]]
            set enable [[$sce_source findITerm SCE] getNet]
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $enable
            touch $enable
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        lappend added_clock_cells $name
        touch $parent
        touch $net
        puts "ECO clock: $name drives [llength $group] $clock registers from [$parent getName]"
        incr group_index
    }
}

# SCAN
# The new registers of each clock join a chain of that clock after its start register nearest to them,
# as units that keep a synchronizer's two stages together, so that no chain ends on a first stage.
proc read_chains {file} {
    set stream [open $file]
    gets $stream
    set rows {}
    while {[gets $stream line] >= 0} { lappend rows [split $line \t] }
    close $stream
    return $rows
}

set rows [read_chains $start_chains]
set inserted {}
foreach clock {clk_core spi_sclk clk_ro} {
    set members {}
    foreach inst $new_registers {
        if {[dict get $register_clocks [$inst getName]] eq $clock} { lappend members $inst }
    }
    if {![llength $members]} continue
    set seconds {}
    foreach inst $members {
        if {[first_stage $inst]} { dict set seconds [synchronizer_partner $inst] 1 }
    }
    set units {}
    foreach inst $members {
        if {[dict exists $seconds $inst]} continue
        lappend units [expr {[first_stage $inst] ? [list $inst [synchronizer_partner $inst]] : [list $inst]}]
    }

    # The insertion point: a start flop of this clock, not a first stage, followed by a flop of this clock.
    set x 0
    set y 0
    foreach inst $members {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix / double([llength $members])}]
        set y [expr {$y + $iy / double([llength $members])}]
    }
    set best ""
    set best_distance Inf
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
        lassign [lindex $rows $index] chain position name kind row_clock
        lassign [lindex $rows [expr {$index + 1}]] next_chain - next_name next_kind next_clock
        if {$kind ne "flop" || $next_kind ne "flop" || $row_clock ne $clock || $next_clock ne $clock || $next_chain ne $chain} continue
        set inst [find_inst $name]
        if {[first_stage $inst]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: no place in a chain for the $clock registers" }
    set after [find_inst [lindex $rows $best 2]]
    set before [find_inst [lindex $rows [expr {$best + 1}] 2]]
    set order [order_units $units [location $after]]

    set old [[$before findITerm SCD] getNet]
    touch $old
    [$before findITerm SCD] disconnect
    lappend swept_candidates [$old getName]
    set net [q_net $after]
    foreach inst $order {
        connect_pin $inst SCD $net
        touch $net
        set net [q_net $inst]
    }
    [$before findITerm SCD] connect $net
    touch $net
    dict set inserted $best $order
    puts "ECO scan: [llength $order] $clock registers join chain [lindex $rows $best 0] after [lindex $rows $best 2]"
}
sweep $swept_candidates

# CHAIN LIST
set stream [open $build/scan_chains.txt w]
puts $stream "chain\tposition\tinstance\tkind\tclock"
set position 0
set previous_chain ""
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] chain - name kind clock
    if {$chain ne $previous_chain} { set position 0; set previous_chain $chain }
    puts $stream "$chain\t$position\t$name\t$kind\t$clock"
    incr position
    if {[dict exists $inserted $index]} {
        foreach inst [dict get $inserted $index] {
            puts $stream "$chain\t$position\t[$inst getName]\tflop\t$clock"
            incr position
        }
    }
}
close $stream

legalize_new_cells

# The constraints are read again, since those of the new registers matched nothing before the patch.
read_modes
set_propagated_clock [all_clocks]

# REPAIR
# Only the patch's cells and nets may be repaired: every start cell and every net that the patch did
# not touch is held.
proc hold_start {} {
    set held_cells {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { lappend held_cells [$inst getName] }
    }
    set held_nets {}
    foreach net [$::block getNets] {
        if {![dict exists $::touched_nets [$net getName]] && ![$net isSpecial]} { lappend held_nets [$net getName] }
    }
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
}
hold_start
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
legalize_new_cells

# ROUTING
# The patch's nets and those that lost or gained a pin lose their wires and are routed again.
proc reroute_touched {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::build/reports/eco.drc.rpt
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
reroute_touched [dict keys $touched_nets]

# ROUTED REPAIR
# The new paths are timed with extracted wires and repaired again where they miss, on the patch's
# cells and nets alone, as long as a round gains. Only the nets of cells that a round adds or resizes
# are routed again.
proc cell_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    return $masters
}
proc extracted_slacks {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]
}
lassign [extracted_slacks] setup hold
puts [format "ECO routed: setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
# The sign-off's extraction of the new wires came out up to 0.6 ns slower than this one on the first
# layouts, so setup is repaired with a margin here, and slew and load once with the routed wires.
set setup_margin 0.3
for {set round 1} {$round <= 3 && ($round == 1 || $setup < $setup_margin || $hold < 0)} {incr round} {
    global_route -start_incremental
    hold_start
    set before [cell_masters]
    if {$round == 1} { repair_design -slew_margin 20 -cap_margin 20 }
    if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold < 0.02} { repair_timing -hold -hold_margin 0.02 }
    legalize_new_cells
    set changed {}
    dict for {name master} [cell_masters] {
        if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                touch $net
                lappend changed [$net getName]
            }
        }
    }
    reroute_touched [lsort -unique $changed]
    set previous $setup
    lassign [extracted_slacks] setup hold
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns" $round [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    if {$setup <= $previous && $round > 1} break
}
check_antennas -report_file $build/reports/eco.antenna.rpt
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { incr rerouted }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# FIGURES
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend added [$inst getName]
    }
}
set stream [open $build/reports/eco.added.txt w]
puts $stream [join [lsort $added] \n]
close $stream
set added [llength $added]
set stream [open $build/reports/eco.figures.txt w]
puts $stream "cells added: $added"
puts $stream "cells removed: [llength $removed]"
puts $stream "nets rerouted: $rerouted"
close $stream
set stream [open $build/reports/eco.removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
set stream [open $build/reports/eco.registers.txt w]
puts $stream [join [lsort [concat [lmap inst $new_registers { $inst getName }] $added_clock_cells]] \n]
close $stream
puts "ECO cells added $added, removed [llength $removed], nets rerouted $rerouted"
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $untouchable_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
foreach name $untouchable_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
save_stage eco

# PARASITICS
set extraction_options {}
run_hook before_extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco
report_clock_tree $build/reports/eco.clock.rpt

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

# CUT RESISTANCE
# The platform's RC script sets each cut layer to a tenth of the technology LEF's resistance (2 ohms a
# cut of Via1 to Via4, where the LEF gives 20). The stage's extraction takes the LEF's own values, so
# that a net of many vias, such as a new clock branch, is timed as the layout will be: with the
# platform's values, a 300 um branch came out at a fifth of its resistance and its registers 0.15 ns
# early against the sign-off's extraction.
proc lef_cut_resistances {path} {
    set stream [open $path]
    set resistances {}
    set layer ""
    set cut 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $stream
    if {![dict size $resistances]} { error "eco: no cut resistance in $path" }
    return $resistances
}
set cut_resistances [lef_cut_resistances $platform_dir/lef/sg13g2_tech.lef]
proc set_cut_resistances {} {
    dict for {layer ohms} $::cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
puts "ECO cut resistances from the technology LEF: $cut_resistances"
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
# A new cell goes where the pins that it connects to pull it: to the weighted mean place of those pins,
# start pins fixed and new cells moving, each net weighted by 1 / (pins - 1), solved by repeated
# averaging until the places settle. Nets of more than 40 pins, clocks and supplies are left out. A
# macro's pin counts at its own place, not at the macro's corner. Detailed placement then moves each new
# cell to free sites, with every start cell locked.
# Release 1.3 took the plain mean of the placed neighbours in six rounds, in list order: cells placed in
# the first round pulled the rest, and the drain's new registers came to rest 450 um from the drain,
# beside the register file.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc place_new_cells {insts} {
    set moving {}
    foreach inst $insts { dict set moving $inst 1 }
    # links: for each new cell, the fixed places and new cells that it connects to, with their weight.
    set links {}
    foreach inst $insts {
        set fixed {}
        set free {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
            if {$pins < 2 || $pins > 40} continue
            set weight [expr {1.0 / ($pins - 1)}]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $moving $neighbour]} {
                    lappend free $neighbour $weight
                } elseif {[$neighbour isPlaced]} {
                    lappend fixed {*}[pin_place $other] $weight
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} { lappend fixed $x $y $weight }
            }
        }
        if {[dict exists $::register_partners $inst]} {
            set partners [dict get $::register_partners $inst]
            foreach flop $partners { lappend fixed {*}[pin_place [$flop findITerm CLK]] [expr {$::register_pull / [llength $partners]}] }
        }
        dict set links $inst [list $fixed $free]
    }
    # First places: the mean of the fixed pins; cells without any start at the mean of all of them.
    set place {}
    set all_x 0.0
    set all_y 0.0
    set counted 0
    foreach inst $insts {
        lassign [dict get $links $inst] fixed
        set sx 0.0; set sy 0.0; set sw 0.0
        foreach {x y w} $fixed { set sx [expr {$sx + $w * $x}]; set sy [expr {$sy + $w * $y}]; set sw [expr {$sw + $w}] }
        if {$sw > 0} {
            dict set place $inst [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
            set all_x [expr {$all_x + $sx / $sw}]
            set all_y [expr {$all_y + $sy / $sw}]
            incr counted
        }
    }
    if {!$counted} { error "eco: no new cell connects to a placed cell" }
    foreach inst $insts {
        if {![dict exists $place $inst]} { dict set place $inst [list [expr {$all_x / $counted}] [expr {$all_y / $counted}]] }
    }
    for {set round 0} {$round < 500} {incr round} {
        set largest 0.0
        foreach inst $insts {
            lassign [dict get $links $inst] fixed free
            set sx 0.0; set sy 0.0; set sw 0.0
            foreach {x y w} $fixed { set sx [expr {$sx + $w * $x}]; set sy [expr {$sy + $w * $y}]; set sw [expr {$sw + $w}] }
            foreach {other w} $free {
                lassign [dict get $place $other] x y
                set sx [expr {$sx + $w * $x}]; set sy [expr {$sy + $w * $y}]; set sw [expr {$sw + $w}]
            }
            if {$sw == 0} continue
            lassign [dict get $place $inst] ox oy
            set nx [expr {$sx / $sw}]
            set ny [expr {$sy / $sw}]
            set largest [expr {max($largest, abs($nx - $ox) + abs($ny - $oy))}]
            dict set place $inst [list $nx $ny]
        }
        if {$largest < 100} break
    }
    puts [format "ECO placement: settled after %d rounds, last step %.2f um" [expr {$round + 1}] [expr {$largest / 1000.0}]]
    foreach inst $insts {
        lassign [dict get $place $inst] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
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

# The start registers of the same clock that a new register talks to: those that launch into its D pin
# and those that capture from its Q pin, through the arcs that the functional mode enables.
proc talking_flops {inst clock} {
    set cell [get_cells [$inst getName]]
    set found {}
    set others {}
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -flat -startpoints_only -trace_arcs enabled] {
        lappend others [get_cells -of_objects $start]
    }
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "lib_pin_name == Q"] -flat -endpoints_only -trace_arcs enabled] {
        if {[get_property $end is_port]} continue
        lappend others [get_cells -of_objects $end]
    }
    foreach other $others {
        set odb [$::block findInst [get_full_name $other]]
        if {$odb eq "NULL" || $odb eq $inst || ![dict exists $::start_cells [$odb getName]]} continue
        if {[[$odb getMaster] getName] ni $::scan_masters || [clock_domain $odb CLK] ne $clock} continue
        dict set found [$odb getName] $odb
    }
    return [dict values $found]
}

# Each new register is also pulled towards the start registers of its clock that it talks to, with a
# weight of 32 shared among them, so that it stands near the subtree that will clock it. Without that
# pull the drain's and the mask's registers came to rest up to 400 um from those registers, along the
# channels, and their clock wires grew long; with a weight of 2 or 8, some still did.
set start_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [dict exists $start_cells [$inst getName]]} {
        dict lappend start_flops [clock_domain $inst CLK] $inst
    }
}
set register_pull 32.0
set register_partners {}
dict for {name clock} $register_clocks {
    set inst [find_inst $name]
    dict set register_partners $inst [talking_flops $inst $clock]
}
sweep $swept_candidates
place_new_cells $new_insts

# CLOCKS
# Each new register is clocked from the subtree of the designed tree that clocks the start registers
# it talks to, so that its arrival falls among theirs. Release 1.3 hung groups of eight, taken in list
# order, from the nearest tree net with room, which lay up to a subtree away: those registers were
# clocked up to 0.22 ns after the latest start register.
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
proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no $direction pin"
}
proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}
proc clock_input_net {inst} { [signal_iterm $inst input] getNet }

# The subtree of a start register: the designed tap above its leaf, the first u_clock_ cell upwards.
proc clock_tap {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_inst $net]
        if {$driver eq ""} { return "" }
        if {[string match u_clock_* [$driver getName]]} { return [$driver getName] }
        set net [clock_input_net $driver]
    }
    return ""
}

# Groups by place: halves along the longer side, at the median, until a group has eight registers at
# most, the design's fanout limit.
set clock_fanout 8
proc place_groups {insts} {
    if {[llength $insts] <= $::clock_fanout} { return [list $insts] }
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $insts]
    set half [expr {([llength $sorted] + 1) / 2}]
    concat [place_groups [lrange $sorted 0 [expr {$half - 1}]]] [place_groups [lrange $sorted $half end]]
}
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# The leaf level of each subtree: the nets that drive the leaf buffers of its start registers, each with
# the places of those buffers.
set leaf_parents {}
dict for {clock flops} $start_flops {
    foreach flop $flops {
        set leaf [driver_inst [[$flop findITerm CLK] getNet]]
        if {$leaf eq "" || [string match u_clock_* [$leaf getName]]} continue
        set parent [clock_input_net $leaf]
        set tap [clock_tap $flop]
        dict set leaf_parents $clock $tap [$parent getName] [$leaf getName] $leaf
    }
}

# The start leaf buffer of a subtree nearest to a place, whose kind a new leaf buffer takes.
proc leaf_near {clock tap place} {
    set best ""
    set best_distance Inf
    dict for {name leaves} [dict get $::leaf_parents $clock $tap] {
        dict for {leaf_name leaf} $leaves {
            if {![dict exists $::start_cells $leaf_name]} continue
            set d [distance [$leaf getLocation] $place]
            if {$d < $best_distance} { set best $leaf; set best_distance $d }
        }
    }
    return $best
}

# A parent for a group, at the leaf buffers' level of its subtree. A start net takes a new leaf buffer
# only where one of its pins stands within 50 um of the group, so that it gains a short stub and its
# own registers keep their arrivals; release 1.3's long stubs made start nets up to five times as long
# and clocked their registers up to 0.15 ns later. Otherwise a new branch buffer, of the kind of the
# nearest leaf-level driver, stands beside that driver on the net above it, at the same depth of the
# tree, and drives the group's leaf buffer over the long wire; later groups of the subtree share it
# while it has room.
set clock_stub 50000
set clock_branches 0
set branch_taps {}
set clock_changed_nets {}
proc net_pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] { lappend places [[$iterm getInst] getLocation] }
    return $places
}
proc clock_parent {clock tap place} {
    set best ""
    set best_distance Inf
    set nearest ""
    set nearest_distance Inf
    dict for {name leaves} [dict get $::leaf_parents $clock $tap] {
        set net [$::block findNet $name]
        set d Inf
        foreach pin_place [net_pin_places $net] { set d [expr {min($d, [distance $pin_place $place])}] }
        set new [string match eco1_clock_* $name]
        if {!$new && $d < $nearest_distance} { set nearest $net; set nearest_distance $d }
        if {[input_loads $net] >= $::clock_fanout || (!$new && $d > $::clock_stub)} continue
        if {$d < $best_distance} { set best $net; set best_distance $d }
    }
    if {$best ne ""} { return $best }
    if {$nearest eq ""} { error "eco: no leaf-level net in the $tap subtree of $clock" }
    set driver [driver_inst $nearest]
    set above [clock_input_net $driver]
    while {[input_loads $above] >= $::clock_fanout} {
        set driver [driver_inst $above]
        if {$driver eq "" || [string match u_clock_* [$driver getName]]} { error "eco: no room in the $tap subtree of $clock" }
        set above [clock_input_net $driver]
    }
    set name "eco1_clock_${clock}_branch_$::clock_branches"
    incr ::clock_branches
    set buffer [odb::dbInst_create $::block [$driver getMaster] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [signal_iterm $buffer input] connect $above
    [signal_iterm $buffer output] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::new_insts $buffer
    lappend ::added_clock_cells $name
    touch $above
    touch $net
    dict set ::leaf_parents $clock $tap [$net getName] {}
    dict set ::branch_taps $name $tap
    puts "ECO clock: $name branches from [$above getName] beside [$driver getName] in the $tap subtree"
    return $net
}

set clock_buffers {}
set added_clock_cells {}
set clock_groups {}
foreach clock [lsort -unique [dict values $register_clocks]] {
    # Each register goes to the subtree that clocks most of the start registers it talks to. One that
    # talks to no start register of its clock, such as the drain's successor registers or the mask
    # synchronizer, goes to the subtree of the nearest start register of its clock.
    set by_tap {}
    set chosen {}
    set by_place {}
    dict for {name domain} $register_clocks {
        if {$domain ne $clock} continue
        set inst [find_inst $name]
        set count {}
        foreach flop [talking_flops $inst $clock] { dict incr count [clock_tap $flop] }
        dict unset count ""
        if {[dict size $count]} {
            dict set chosen $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
            puts "ECO clock subtree: [$inst getName] to [dict get $chosen $inst], talking to start registers $count"
        } else {
            lappend by_place $inst
        }
    }
    # A subtree takes new registers by place only up to half as many as it has start registers, since
    # their leaf buffers load its upper levels and clock its own registers later: 28 new registers on
    # the 18 of a readout channel's subtree delayed them by 0.045 ns against its twin's.
    set start_count {}
    foreach flop [dict get $start_flops $clock] { dict incr start_count [clock_tap $flop] }
    set new_count {}
    dict for {inst tap} $chosen { dict incr new_count $tap }
    foreach inst $by_place {
        lassign [$inst getLocation] x y
        set ranked [lsort -real -index 0 [lmap flop [dict get $start_flops $clock] {
            lassign [$flop getLocation] fx fy
            list [expr {abs($fx - $x) + abs($fy - $y)}] [clock_tap $flop]
        }]]
        set tap [lindex $ranked 0 1]
        foreach entry $ranked {
            set candidate [lindex $entry 1]
            if {$candidate eq ""} continue
            set taken [expr {[dict exists $new_count $candidate] ? [dict get $new_count $candidate] : 0}]
            if {2 * ($taken + 1) <= [dict get $start_count $candidate]} { set tap $candidate; break }
        }
        dict set chosen $inst $tap
        dict incr new_count $tap
        puts "ECO clock subtree: [$inst getName] to $tap, by place"
    }
    dict for {inst tap} $chosen { dict lappend by_tap $tap $inst }
    set group_index 0
    dict for {tap members} $by_tap {
        foreach group [place_groups $members] {
            set place [centre $group]
            set parent [clock_parent $clock $tap $place]
            set master [[leaf_near $clock $tap $place] getMaster]
            set name "eco1_clock_${clock}_$group_index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [signal_iterm $buffer input] connect $parent
            [signal_iterm $buffer output] connect $net
            foreach inst $group {
                [$inst findITerm CLK] connect $net
                set sce_source [nearest $inst [dict get $start_flops $clock]]
                set enable [[$sce_source findITerm SCE] getNet]
                [$inst findITerm SCE] disconnect
                [$inst findITerm SCE] connect $enable
                touch $enable
            }
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            lappend new_insts $buffer
            lappend added_clock_cells $name
            dict set clock_groups $name [list $clock $group]
            dict set leaf_parents $clock $tap [$parent getName] $name $buffer
            touch $parent
            touch $net
            puts "ECO clock: $name ([$master getName]) drives [llength $group] $clock registers from [$parent getName], subtree $tap"
            incr group_index
        }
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

# ARRIVALS
# Each new leaf buffer takes the size that keeps its registers' arrivals inside the range of the start
# registers of their clock, with 15 ps to spare at either end, judged on placement wires at the slow
# corner; the start registers' arrivals are estimated the same way, so that the two compare. A
# buffer's delay does not fall steadily with its size at such light loads, so every size is tried, and
# the size that the subtree's leaves have is kept unless another is better by more than 1 ps.
proc start_range {clock} {
    set arrivals {}
    foreach flop [dict get $::start_flops $clock] {
        lappend arrivals [get_property [get_pins "[get_full_name [get_cells [$flop getName]]]/CLK"] arrival_max_rise]
    }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
proc group_cost {group start_min start_max} {
    set arrivals [lmap inst $group { get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"] arrival_max_rise }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set cost [expr {max(0.0, $high - ($start_max - $::clock_spare)) + max(0.0, ($start_min + $::clock_spare) - $low)}]
    list $cost $low $high
}
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_spare 0.015
# The register clock pins of a clock, start and new, and the latest arrival among them.
set clock_pin_cache {}
proc clock_pins {clock} {
    if {![dict exists $::clock_pin_cache $clock]} {
        set pins {}
        foreach flop [dict get $::start_flops $clock] { lappend pins [get_pins "[get_full_name [get_cells [$flop getName]]]/CLK"] }
        dict for {name domain} $::register_clocks {
            if {$domain eq $clock} { lappend pins [get_pins "[get_full_name [get_cells [[find_inst $name] getName]]]/CLK"] }
        }
        dict set ::clock_pin_cache $clock $pins
    }
    dict get $::clock_pin_cache $clock
}
proc clock_latest {clock} {
    tcl::mathfunc::max {*}[lmap pin [clock_pins $clock] { get_property $pin arrival_max_rise }]
}
# Tries each size of a buffer and keeps the one that gives its clock the earliest latest arrival over
# start and new registers, since a larger input on a start net delays the start's own registers too,
# with a penalty for a group that comes earlier than the start's earliest register plus the spare, and
# half of one for each group later than the start's latest less the spare, so that two late groups
# don't hold each other where they are.
# The size it has is kept unless another is better by more than 1 ps.
proc best_size {buffer groups ranges sizes} {
    set cost_of [list apply {{groups ranges} {
        set cost 0.0
        set clocks {}
        foreach entry $groups {
            lassign $entry clock group
            lassign [dict get $ranges $clock] start_min start_max
            lassign [group_cost $group $start_min $start_max] - low high
            set cost [expr {$cost + max(0.0, $start_min + $::clock_spare - $low) + 0.5 * max(0.0, $high - ($start_max - $::clock_spare))}]
            dict set clocks $clock 1
        }
        foreach clock [dict keys $clocks] { set cost [expr {$cost + [clock_latest $clock]}] }
        return $cost
    }} $groups $ranges]
    set kept [[$buffer getMaster] getName]
    set best $kept
    set best_cost [{*}$cost_of]
    foreach size $sizes {
        if {$size eq $kept} continue
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set cost [{*}$cost_of]
        if {$cost < $best_cost - 0.001} { set best $size; set best_cost $cost }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    return [expr {$best ne $kept}]
}
# One round of sizing on the parasitics loaded: leaf buffers first, then each branch over all the
# groups below it.
# Returns the number of buffers resized and the groups' cost after the round.
proc size_clock_cells {label} {
    set ranges {}
    foreach clock [dict keys $::start_flops] { dict set ranges $clock [start_range $clock] }
    set resized 0
    dict for {name entry} $::clock_groups {
        incr resized [best_size [$::block findInst $name] [list $entry] $ranges $::leaf_sizes]
    }
    foreach name $::added_clock_cells {
        if {![string match *_branch_* $name]} continue
        set buffer [$::block findInst $name]
        set below {}
        dict for {leaf entry} $::clock_groups {
            if {[clock_input_net [$::block findInst $leaf]] eq [[signal_iterm $buffer output] getNet]} { lappend below $entry }
        }
        incr resized [best_size $buffer $below $ranges $::leaf_sizes]
        # A branch whose groups still come late at their best sizes moves one level up its subtree, to
        # the net above its parent's driver, as long as the tree builder's cells below the tap drive
        # both. The tap and its balancing delay cells drive a single load each, and a branch there
        # delayed the whole subtree by up to 0.1 ns on placement wires.
        set late 0
        foreach entry $below {
            lassign $entry clock group
            lassign [dict get $ranges $clock] start_min start_max
            lassign [group_cost $group $start_min $start_max] cost low high
            if {$high > $start_max - $::clock_spare} { set late 1 }
        }
        set parent [clock_input_net $buffer]
        set driver [driver_inst $parent]
        if {$late && $driver ne "" && [string match clkbuf_* [$driver getName]]} {
            set above [clock_input_net $driver]
            set above_driver [driver_inst $above]
            if {$above_driver ne "" && [string match clkbuf_* [$above_driver getName]] && [input_loads $above] < $::clock_fanout} {
                # The routed rounds hold every net that the patch did not touch; these two now are.
                $parent setDoNotTouch 0
                $above setDoNotTouch 0
                [signal_iterm $buffer input] disconnect
                [signal_iterm $buffer input] connect $above
                touch $parent
                touch $above
                lappend ::clock_changed_nets [$parent getName] [$above getName]
                puts "ECO clock: $name moves up from [$parent getName] to [$above getName]"
                incr resized
            }
        }
    }
    set total 0.0
    dict for {name entry} $::clock_groups {
        lassign $entry clock group
        lassign [dict get $ranges $clock] start_min start_max
        lassign [group_cost $group $start_min $start_max] cost low high
        set total [expr {$total + $cost}]
        set buffer [$::block findInst $name]
        set parent [driver_inst [clock_input_net $buffer]]
        puts [format "ECO clock %s: %s %s below %s %s, %.3f to %.3f ns, start %.3f to %.3f" $label $name \
            [[$buffer getMaster] getName] [$parent getName] [[$parent getMaster] getName] $low $high $start_min $start_max]
    }
    return [list $resized $total]
}

# Legalization moves the registers, so each leaf buffer goes to its group's centre again.
dict for {name entry} $clock_groups {
    set buffer [$block findInst $name]
    $buffer setLocation {*}[centre [lindex $entry 1]]
    $buffer setPlacementStatus PLACED
}
legalize_new_cells
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [size_clock_cells "placed $round"] resized
    if {!$resized} break
    legalize_new_cells
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "clocks"} {
    puts "ECO stopped after the clocks, as ECO_STOP asks"
    exit
}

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
    set_cut_resistances
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]
}
lassign [extracted_slacks] setup hold
puts [format "ECO routed: setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
# The clock cells are sized again on the extracted wires, in the same rounds, since placement wires
# misjudged the new registers' arrivals by up to 0.05 ns on the first tries.
set clock_cost 1.0
set clock_changed_nets {}
# The sign-off's extraction of the new wires came out up to 0.6 ns slower than this one on the first
# layouts, so setup is repaired with a margin here, and slew and load once with the routed wires.
set setup_margin 0.3
for {set round 1} {$round <= 3 && ($round == 1 || $setup < $setup_margin || $hold < 0 || $clock_cost > 0)} {incr round} {
    global_route -start_incremental
    set before [cell_masters]
    lassign [size_clock_cells "routed $round"] - clock_cost
    hold_start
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
    reroute_touched [lsort -unique [concat $changed $clock_changed_nets]]
    set clock_changed_nets {}
    set previous $setup
    lassign [extracted_slacks] setup hold
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns" $round [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    if {$setup <= $previous && $round > 1 && $clock_cost == 0} break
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
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco
report_clock_tree $build/reports/eco.clock.rpt

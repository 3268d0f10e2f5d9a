proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} { error "scan: port $name has no net" }
    return $net
}

# A tie cell left with no load is removed with its net.
proc remove_if_unloaded {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} { return }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
    }
    if {[llength $loads] > 0} { return }
    foreach driver $drivers { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    remove_if_unloaded $old
}

# SWAP
# Each plain flop becomes its scan twin under the same name and nets, with the enable on the scan_en
# port. SCD stays open until the chain is stitched by location. The twin has two pins more, so the
# instance is made anew rather than swapped in place.
proc replace_flop {inst twin} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $inst }
    if {$placed} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $inst
}

proc scan_swap {pairs enable_port} {
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $pairs $master]} continue
        set twin [$db findMaster [dict get $pairs $master]]
        if {$twin eq "NULL"} { error "scan: no cell [dict get $pairs $master]" }
        set inst [replace_flop $inst $twin]
        [$inst findITerm SCE] connect $enable
        lappend swapped $inst
    }
    puts "SCAN swapped [llength $swapped] flops"
    return $swapped
}

proc scan_gate_clock_gates {master enable_port} {
    set enable [port_net $enable_port]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        connect_pin $inst SCE $enable
        incr count
    }
    puts "SCAN $count clock gates take $enable_port on SCE"
}

# ORDER
proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The first stage of a synchronizer is a flop whose D comes straight from a macro.
proc is_first_stage {inst} {
    set driver [driver_inst [[$inst findITerm D] getNet]]
    expr {$driver ne "" && [[$driver getMaster] isBlock]}
}

proc second_stage {inst flops} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} { return "" }
    foreach iterm [$q getITerms] {
        set other [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && $other in $flops} { return $other }
    }
    return ""
}

# Up the left half of the block, row by row in a snake, and down the right half. A synchronizer's
# second stage follows its first, so that the first stage drives no other flop and never ends the chain.
proc scan_order {flops} {
    set box [[ord::get_db_block] getDieArea]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [ord::microns_to_dbu 3.78]
    set left {}
    set right {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $row}]
        if {$x < $middle} {
            set key [expr {$band % 2 ? -$x : $x}]
            lappend left [list $band $key $inst]
        } else {
            set key [expr {$band % 2 ? $x : -$x}]
            lappend right [list [expr {-$band}] $key $inst]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $left]] { lappend order [lindex $entry 2] }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $right]] { lappend order [lindex $entry 2] }

    set seconds {}
    foreach inst $order {
        if {[is_first_stage $inst]} {
            set next [second_stage $inst $flops]
            if {$next ne ""} { dict set seconds $inst $next }
        }
    }
    set moved [dict values $seconds]
    set chain {}
    foreach inst $order {
        if {$inst in $moved} continue
        lappend chain $inst
        if {[dict exists $seconds $inst]} { lappend chain [dict get $seconds $inst] }
    }
    return $chain
}

# STITCH
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch {chain in_port out_port} {
    set net [port_net $in_port]
    foreach inst $chain {
        connect_pin $inst SCD $net
        set net [q_net $inst]
    }

    # The output port moves from its tie cell to the last flop's Q.
    set bterm [[ord::get_db_block] findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    remove_if_unloaded $old
    set last [lindex $chain end]
    if {[is_first_stage $last]} { error "scan: the chain ends on the synchronizer stage [$last getName]" }
    puts "SCAN one chain of [llength $chain] flops, $in_port to $out_port, ends at [$last getName]"
}

proc write_scan_chain {file chain} {
    set stream [open $file w]
    foreach inst $chain { puts $stream [$inst getName] }
    close $stream
}

source flow/common/scan.tcl

set scan_pairs {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_masters [dict values $scan_pairs]
set lockup_master sg13g2_dllrq_1
set scan_clock_pads {u_pad_left_clk_core clk_core u_pad_left_spi_sclk spi_sclk u_pad_right_clk_ro clk_ro}

# Chains stay in one clock domain as long as they can: the core clock of the double columns first, then
# the SPI clock, then the readout clock, which ends next to the lane pads.
set scan_domains {clk_core spi_sclk clk_ro}

proc pad_core_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} { error "scan: no pad $pad" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "scan: $pad/$pin has no net" }
    return $net
}

# SWAP
# Every top flop becomes its scan twin under the same name, with SCE on the scan_en pad's core net.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set enable [pad_core_net u_pad_right_scan_en p2c]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_pairs $master]} continue
        set twin [$db findMaster [dict get $::scan_pairs $master]]
        if {$twin eq "NULL"} { error "scan: no cell [dict get $::scan_pairs $master]" }
        set inst [replace_flop $inst $twin]
        [$inst findITerm SCE] connect $enable
        incr count
    }
    puts "SCAN swapped $count flops"
}

# DOMAINS
# The clock pad behind a register, through any buffers and inverters of the clock network.
proc clock_domain {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_inst $net]
        if {$driver eq ""} break
        set name [$driver getName]
        if {[dict exists $::scan_clock_pads $name]} { return [dict get $::scan_clock_pads $name] }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        set net $input
    }
    error "scan: no clock pad behind [$inst getName]/$pin"
}

proc first_stage {inst} {
    regexp {(_sync\.stage|\.first_stage)} [$inst getName]
}

# The flop whose D is the first stage's Q. Both go into the chain together, so that a first stage never
# ends a chain or drives a flop of another synchronizer.
proc synchronizer_partner {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "scan: synchronizer [$inst getName] drives nothing" }
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$other getMaster] getName] in $::scan_masters} { return $other }
    }
    error "scan: synchronizer [$inst getName] has no second stage"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# ORDER
# Nearest neighbour from the previous element. A synchronizer moves as one unit of two flops.
proc order_units {units start} {
    set order {}
    lassign $start x y
    while {[llength $units]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $units {
            lassign [location [lindex $unit 0]] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        lassign [location [lindex $unit end]] x y
    }
    return $order
}

# CHAINS
# A flop of channel k joins chain k. The other top flops are dealt out from left to right, so that the
# left side's control flops fill chain 0 and the drain's flops the others, to even lengths.
proc assign_chains {units} {
    set chains {0 {} 1 {} 2 {} 3 {}}
    set pool {}
    foreach unit $units {
        set group [[lindex $unit 0] getGroup]
        if {$group ne "NULL" && [regexp {^channel_(\d)$} [$group getName] -> k]} {
            dict lappend chains $k $unit
        } else {
            lappend pool [list [lindex [location [lindex $unit 0]] 0] $unit]
        }
    }
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set target [expr {$total / 4.0}]
    set pool [lsort -real -index 0 $pool]
    set k 0
    foreach entry $pool {
        set length 0
        foreach unit [dict get $chains $k] { incr length [llength $unit] }
        if {$k < 3 && $length >= $target} { incr k }
        dict lappend chains $k [lindex $entry 1]
    }
    return $chains
}

# A latch that is open while the launching clock is low holds the last flop's data for half a cycle, so
# the next domain may clock up to that much later.
proc add_lockup {name after clock_net} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    lassign [$after getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$after getGroup] ne "NULL"} { [$after getGroup] addInst $inst }
    }
    return $latch
}

# STITCH
# Chain k runs from scan_in[k] through double columns 2k and 2k+1 (stitched in their RTL), then through
# its top flops to the serializer's test-mode input of lane_data[k].
proc stitch_scan_chains {file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::scan_masters} { lappend flops $inst }
    }
    set seconds {}
    foreach inst $flops {
        if {[first_stage $inst]} { dict set seconds [synchronizer_partner $inst] 1 }
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $seconds $inst]} continue
        lappend units [expr {[first_stage $inst] ? [list $inst [synchronizer_partner $inst]] : [list $inst]}]
    }

    set stream [open $file w]
    puts $stream "chain\tposition\tinstance\tkind\tclock"
    dict for {k members} [assign_chains $units] {
        set partitions [list "u_core.g_dc\\\[[expr {2 * $k}]\\\].u_double_column" "u_core.g_dc\\\[[expr {2 * $k + 1}]\\\].u_double_column"]
        set last [$block findInst [lindex $partitions 1]]
        set source [[$last findITerm scan_out] getNet]
        set mux_inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend mux_inputs $iterm }
        }
        if {[llength $mux_inputs] != 1} { error "scan: chain $k leaves its double columns into [llength $mux_inputs] pins" }
        set mux_input [lindex $mux_inputs 0]
        $mux_input disconnect

        set position 0
        foreach name $partitions {
            puts $stream "$k\t$position\t$name\tpartition\tclk_core"
            incr position
        }
        set pin [[$last findITerm scan_out] getBBox]
        set start [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]]
        set previous ""
        set previous_clock ""
        set net $source
        set flops_in_chain 0
        set latches 0
        foreach clock $::scan_domains {
            set domain_units {}
            foreach unit $members {
                if {[clock_domain [lindex $unit 0] CLK] eq $clock} { lappend domain_units $unit }
            }
            if {![llength $domain_units]} continue
            set order [order_units $domain_units $start]
            if {$previous ne "" && $previous_clock ne $clock} {
                set latch [add_lockup "u_scan_lockup_${k}_$latches" $previous [[$previous findITerm CLK] getNet]]
                [$latch findITerm D] connect $net
                set net [q_net $latch]
                puts $stream "$k\t$position\t[$latch getName]\tlockup\t$previous_clock"
                incr position
                incr latches
            }
            foreach inst $order {
                connect_pin $inst SCD $net
                set net [q_net $inst]
                puts $stream "$k\t$position\t[$inst getName]\tflop\t$clock"
                incr position
                incr flops_in_chain
            }
            set previous [lindex $order end]
            set previous_clock $clock
            set start [location $previous]
        }
        if {$previous ne "" && [first_stage $previous]} { error "scan: chain $k ends on the synchronizer stage [$previous getName]" }
        $mux_input connect $net
        puts "SCAN chain $k: $flops_in_chain top flops, $latches lockup latches, ends at [$previous getName]"
    }
    close $stream
}

# An SRAM samples its data and address pins about this long after the edge at its clock pin: the middle
# of the data pins' window in its Liberty (Viburnum-ROC specification, "SRAM internal delay").
set sram_internal_delay {slow 0.95 fast 0.33}

# PLACES
proc microns_box {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc instance_box {inst} { microns_box [$inst getBBox] }

proc instance_location {inst} {
    lmap value [$inst getLocation] { ord::dbu_to_microns $value }
}

proc region_box {name} {
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getName] eq $name} { return [microns_box [lindex [$region getBoundaries] 0]] }
    }
    error "clock tree: no region $name"
}

proc pin_y {inst pin} {
    lassign [microns_box [[$inst findITerm $pin] getBBox]] x0 y0 x1 y1
    expr {($y0 + $y1) / 2}
}

# NETS
proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} { error "clock tree: no pad $pad" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "clock tree: $pad/$pin has no net" }
    return $net
}

proc clock_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock tree: [$net getName] has no driver"
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# A buffer of a designed trunk, placed on the row grid at the given place. The output net takes the name
# and the instance takes it with a u_clock_ prefix, because a netlist can't give a cell and a wire one name.
proc clock_cell {name master x y input} {
    set block [ord::get_db_block]
    lassign [microns_box [$block getCoreArea]] core_x0 core_y0
    set x [expr {$core_x0 + round(($x - $core_x0) / 0.48) * 0.48}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78) * 3.78}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_clock_$name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::designed_clock_cells $inst
    return $output
}
set designed_clock_cells {}

proc dont_touch_trunks {} {
    foreach inst $::designed_clock_cells {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}

# NETWORK
# Register clock pins and macro clock pins below a net, through the buffers, inverters and delay cells of
# the tree.
proc clock_endpoints {net} {
    set registers {}
    set macros {}
    set cells {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [clock_loads $current] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend macros $iterm
            } elseif {$pin in {CLK GATE_N}} {
                lappend registers $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                lappend cells $inst
                set output [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    dict create registers $registers macros $macros cells $cells
}

# TIMING
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock arrival at a pin, midway between early and late, of the clock's rising edge.
proc clock_arrival {iterm scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 5 [sta_pin $iterm]]
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp "\\(\\S+ \\^\\) \[rf\] $number:$number" $text all early late]} {
        error "clock tree: no clock arrival at [get_full_name [sta_pin $iterm]]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

# The partition's insertion from the max_clock_tree_path arc of its timing view, at the clock pin's slew.
proc partition_insertion {liberty slew} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set at [string first max_clock_tree_path $text]
    if {$at < 0} { error "clock tree: $liberty gives no max_clock_tree_path" }
    set rest [string range $text $at end]
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $rest -> template values]} {
        error "clock tree: no cell_rise for the clock tree path in $liberty"
    }
    set values [lmap value [split $values ,] { string trim $value }]
    if {$template eq "scalar" || [llength $values] == 1} { return [lindex $values 0] }
    set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
    if {![regexp $pattern $text -> index]} { error "clock tree: no template $template in $liberty" }
    set index [lmap value [split $index ,] { string trim $value }]
    if {$slew <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index $i-1]
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# A branch's arrival: the mean at its registers, or at its macro pins plus their own delay.
proc branch_arrival {branch scene} {
    lassign $branch kind net offset
    set ends [clock_endpoints $net]
    set pins [dict get $ends [expr {$kind eq "registers" ? "registers" : "macros"}]]
    if {![llength $pins]} { error "clock tree: branch [$net getName] reaches no $kind" }
    expr {[mean [lmap pin $pins { clock_arrival $pin $scene }]] + $offset}
}

proc balance_branches {clock branches scene} {
    set tolerance 0.06
    set steps {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_2 0.1}
    for {set round 0} {$round < 8} {incr round} {
        set arrivals [dict map {name branch} $branches { branch_arrival $branch $scene }]
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        set added 0
        dict for {name arrival} $arrivals {
            set gap [expr {$target - $arrival}]
            if {$gap < $tolerance} continue
            set cell ""
            foreach {master delay} $steps { if {$gap >= $delay} { set cell $master; break } }
            if {$cell eq ""} continue
            set root [driver_of [lindex [dict get $branches $name] 1]]
            lassign [instance_location $root] x y
            set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] \
                -buffer_name u_clock_${clock}_${name}_delay -net_name ${clock}_${name}_delay -location [list $x $y]]
            lappend ::designed_clock_cells [sta::sta_to_db_inst $inst]
            incr added
        }
        puts [format "CLOCK %s round %d target %.3f: %s" $clock $round $target \
            [join [lmap {name arrival} $arrivals { format "%s %.3f" $name $arrival }] ", "]]
        if {$added == 0} break
        estimate_parasitics -placement
    }
}

# REPORT
# Every register and macro clock pin of each clock at each corner, the macros counted with their own
# delay, against the insertion and skew budgets. Hold buffers are counted against the cell area.
proc report_clock_tree {file} {
    set block [ord::get_db_block]
    set views [dict create slow $::env(VIBURNUM_DOUBLE_COLUMN_SLOW) fast $::env(VIBURNUM_DOUBLE_COLUMN_FAST)]
    set stream [open $file w]
    puts $stream [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers first last skew insertion]
    set rows {}
    foreach {clock pad} {clk_core u_pad_left_clk_core clk_ro u_pad_right_clk_ro spi_sclk u_pad_left_spi_sclk} {
        set ends [clock_endpoints [pad_net $pad p2c]]
        foreach scene {slow fast} {
            set times [lmap pin [dict get $ends registers] { clock_arrival $pin $scene }]
            set all $times
            set registers_mean [mean $times]
            foreach pin [dict get $ends macros] {
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {$master eq $::column_master} {
                    set slew [get_property [sta_pin $pin] [expr {$scene eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
                    set own [partition_insertion [dict get $views $scene] $slew]
                } else {
                    set own [dict get $::sram_internal_delay $scene]
                }
                set at [clock_arrival $pin $scene]
                lappend all [expr {$at + $own}]
                lappend rows [format "%-48s %-6s %-5s %7.3f %7.3f %7.3f %+7.3f" [$inst getName] [[$pin getMTerm] getName] \
                    $scene $at $own [expr {$at + $own}] [expr {$at + $own - $registers_mean}]]
            }
            set first [tcl::mathfunc::min {*}$all]
            set last [tcl::mathfunc::max {*}$all]
            set line [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $scene [llength $times] $first $last \
                [expr {$last - $first}] $last]
            puts $stream $line
            puts "CLOCK $line"
        }
    }
    puts $stream "\n[format "%-48s %-6s %-5s %7s %7s %7s %7s" macro pin corner arrival own sampled offset]"
    foreach row $rows { puts $stream $row }

    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set clock_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master isFiller]} continue
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set fanout 0
    foreach {clock pad} {clk_core u_pad_left_clk_core clk_ro u_pad_right_clk_ro spi_sclk u_pad_left_spi_sclk} {
        set cells [dict get [clock_endpoints [pad_net $pad p2c]] cells]
        incr clock_cells [llength $cells]
        foreach net [concat [list [pad_net $pad p2c]] [lmap inst $cells { [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet }]] {
            set fanout [expr {max($fanout, [llength [clock_loads $net]])}]
        }
    }
    set line [format "clock cells %d, largest clock fanout %d, hold buffers %d of %.0f um2, %.2f%% of %.0f um2 of cells" \
        $clock_cells $fanout $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
    puts $stream "\n$line"
    puts "CLOCK $line"
    close $stream
}

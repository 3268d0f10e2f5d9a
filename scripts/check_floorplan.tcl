source flow/double_column/setup.tcl
read_platform_libraries
read_db $build/$::env(FLOW_STAGE).odb

# An edit script from tests/cases can break the design first, to see the checks fail.
if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} { source $::env(FLOW_EDIT) }

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc near {a b} { expr {abs($a - $b) < 0.006} }

# TARGETS
# Rows come from the package and the layers from the specification's limits, so each is stated once.
set target_rows [package_parameter ROWS]
set stream [open signoff/double_column.limits.toml]
set limits [read $stream]
close $stream
regexp {top_layer = "(\w+)"} $limits -> target_top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> target_supply_layer
set target_density {0.62 0.78}
set target_pad_size 20.0

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set pitch_y [expr {$height / $target_rows}]
set pitch_x [expr {$width / 2}]
set rows_per_pixel [expr {$pitch_y / $row_height}]
if {abs($rows_per_pixel - round($rows_per_pixel)) > 1e-6} {
    check_fail "outline: pixel pitch $pitch_y um is no whole number of $row_height um rows"
} else {
    check_pass "outline: $width x $height um, pixel pitch $pitch_x x $pitch_y um ([expr {round($rows_per_pixel)}] rows)"
}

# FRONT ENDS
# One a pixel, on the outer edge of its side, in its own row, signal pins towards the strip.
set frontends {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $frontend_master} { lappend frontends $inst }
}
set faults {}
foreach inst $frontends {
    set name [$inst getName]
    if {![regexp {^g_sp\\?\[(\d+)\\?\]\.u_superpixel\.g_px\\?\[(\d+)\\?\]\.u_pixel\.u_frontend$} $name -> superpixel pixel]} {
        lappend faults "$name is no pixel's front end"
        continue
    }
    set row [expr {4 * $superpixel + $pixel / 2}]
    set side [expr {$pixel % 2}]
    set box [$inst getBBox]
    set pins_x 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pins_x [expr {$pins_x + [um [lindex [$iterm getAvgXY] 1]]}]
        incr count
    }
    set pins_x [expr {$pins_x / $count}]
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set low [um [$box yMin]]
    set high [um [$box yMax]]
    if {$side == 0 && ![near [um [$box xMin]] 0]} { lappend faults "$name is not on the left edge" }
    if {$side == 1 && ![near [um [$box xMax]] $width]} { lappend faults "$name is not on the right edge" }
    if {$low < $row * $pitch_y - 1e-6 || $high > ($row + 1) * $pitch_y + 1e-6} { lappend faults "$name leaves pixel row $row" }
    if {($side == 0) != ($pins_x > $middle)} { lappend faults "$name ([$inst getOrient]) turns its pins away from the strip" }
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
}
if {[llength $frontends] != 2 * $target_rows} {
    lappend faults "[llength $frontends] front ends for [expr {2 * $target_rows}] pixels"
}
if {[llength $faults]} {
    check_fail "front ends: [llength $faults] faults, such as [lindex $faults 0]"
} else {
    check_pass "front ends: [llength $frontends], one a pixel, on the outer edges, pins towards the strip"
}

# KEEP-OUTS
# No cell or row within the front ends' halo.
set keepouts {}
foreach inst $frontends {
    set box [$inst getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {box keepouts margin} {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$x0 < $a1 + $margin && $x1 > $a0 - $margin && $y0 < $b1 && $y1 > $b0} { return 1 }
    }
    return 0
}
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $keepouts 1.0]} {
        lappend faults [$inst getName]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $keepouts 1.0]} {
        lappend faults [$row getName]
    }
}
if {[llength $faults]} {
    check_fail "keep-outs: [llength $faults] cells or rows within 1 um of a front end, such as [lindex $faults 0]"
} else {
    check_pass "keep-outs: no cell or row within 1 um of a front end"
}

# Every front-end obstruction side on Metal1 to Metal3 that lies on the outline, die edges aside, has a
# routing keep-out of the LEF's spacing for a line of the front end's size beside it.
proc contains {outer inner} {
    lassign $outer a0 b0 a1 b1
    lassign $inner x0 y0 x1 y1
    expr {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1}
}
set die [$block getDieArea]
set faults {}
set sides 0
foreach inst $frontends {
    set master [$inst getMaster]
    set outline [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {[$layer getName] ni {Metal1 Metal2 Metal3}} continue
        set margin [$layer getSpacing [$master getWidth] [$master getHeight]]
        set box [odb::Rect]
        $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        [$inst getTransform] apply $box
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set strips {}
        if {$x0 == [$outline xMin] && $x0 > [$die xMin]} { lappend strips [list [expr {max($x0 - $margin, [$die xMin])}] $y0 $x0 $y1] }
        if {$x1 == [$outline xMax] && $x1 < [$die xMax]} { lappend strips [list $x1 $y0 [expr {min($x1 + $margin, [$die xMax])}] $y1] }
        if {$y0 == [$outline yMin] && $y0 > [$die yMin]} { lappend strips [list $x0 [expr {max($y0 - $margin, [$die yMin])}] $x1 $y0] }
        if {$y1 == [$outline yMax] && $y1 < [$die yMax]} { lappend strips [list $x0 $y1 $x1 [expr {min($y1 + $margin, [$die yMax])}]] }
        foreach strip $strips {
            incr sides
            set covered 0
            foreach keepout [$block getObstructions] {
                set other [$keepout getBBox]
                if {[$other getTechLayer] ne $layer} continue
                if {[contains [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] $strip]} { set covered 1; break }
            }
            if {!$covered} { lappend faults "[$inst getName] on [$layer getName] at [lmap value $strip { um $value }]" }
        }
    }
}
if {[llength $faults]} {
    check_fail "wide-metal keep-outs: [llength $faults] of $sides obstruction sides without one, such as [lindex $faults 0]"
} else {
    check_pass "wide-metal keep-outs: beside all $sides front-end obstruction sides on Metal1 to Metal3"
}

# BUMP PADS
# A pad of the target size centred on every pixel on TopMetal2, joined by a TopMetal2 link to the
# TopMetal1 via stack of its own front end.
set pads {}
set links {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
    set shape [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[near [um [$box dx]] $target_pad_size] && [near [um [$box dy]] $target_pad_size]} {
        lappend pads $shape
    } else {
        lappend links $shape
    }
}
set faults {}
set stacks {}
foreach inst $frontends {
    set master [$inst getMaster]
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne $target_supply_layer} continue
        set x0 [$obstruction xMin]
        set x1 [$obstruction xMax]
        if {[$inst getOrient] eq "MY"} {
            lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
        }
        lappend stacks [list [um [expr {[$box xMin] + $x0}]] [um [expr {[$box yMin] + [$obstruction yMin]}]] \
            [um [expr {[$box xMin] + $x1}]] [um [expr {[$box yMin] + [$obstruction yMax]}]]]
    }
}
for {set row 0} {$row < $target_rows} {incr row} {
    for {set side 0} {$side < 2} {incr side} {
        set center_x [expr {($side + 0.5) * $pitch_x}]
        set center_y [expr {($row + 0.5) * $pitch_y}]
        set found 0
        foreach pad $pads {
            lassign $pad x0 y0 x1 y1
            if {[near [expr {($x0 + $x1) / 2}] $center_x] && [near [expr {($y0 + $y1) / 2}] $center_y]} { set found 1 }
        }
        if {!$found} { lappend faults "no pad centred on pixel row $row side $side" }
    }
}
foreach pad $pads {
    lassign $pad x0 y0 x1 y1
    set joined 0
    foreach link $links {
        lassign $link a0 b0 a1 b1
        if {!($a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0)} continue
        foreach stack $stacks {
            lassign $stack c0 d0 c1 d1
            if {$a0 <= $c1 && $a1 >= $c0 && $b0 <= $d1 && $b1 >= $d0} { set joined 1 }
        }
    }
    if {!$joined} { lappend faults "pad at $x0 $y0 has no link to a sensor via stack" }
}
if {[llength $pads] != 2 * $target_rows} { lappend faults "[llength $pads] pads for [expr {2 * $target_rows}] pixels" }
if {[llength $faults]} {
    check_fail "bump pads: [llength $faults] faults, such as [lindex $faults 0]"
} else {
    check_pass "bump pads: [llength $pads] of $target_pad_size um at the pixel pitch, each linked to its front end"
}

# SUPPLY STRIPES
# Supply pins on the supply layer, whose stripes run along the column between the pad columns and keep
# the layer's spacing from every sensor via stack.
set faults {}
set spacing [um [[[ord::get_db_tech] findLayer $target_supply_layer] getSpacing]]
foreach name {VDD VSS VDDA VSSA} {
    set net [$block findNet $name]
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $target_supply_layer} { incr pins }
            }
        }
    }
    if {!$pins} { lappend faults "$name has no pin on $target_supply_layer" }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $target_supply_layer} continue
            set shape [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            if {[overlaps $shape $stacks $spacing]} { lappend faults "$name stripe at [lindex $shape 0] comes near a sensor via stack" }
            foreach pad $pads {
                lassign $pad x0 - x1 -
                if {[lindex $shape 0] < $x1 && [lindex $shape 2] > $x0} { lappend faults "$name stripe at [lindex $shape 0] runs under a bump pad" }
            }
        }
    }
}
if {[llength $faults]} {
    check_fail "supply stripes: [llength $faults] faults, such as [lindex $faults 0]"
} else {
    check_pass "supply stripes: pins on $target_supply_layer, clear of the via stacks and pad columns"
}

# PINS
# Signal pins on the bottom edge, the biases on the top edge, none above the top routing layer.
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [expr {[string match bias* $name] ? $height : 0.0}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend faults "$name on [$layer getName]" }
            if {![near [um [$box yMin]] $edge] && ![near [um [$box yMax]] $edge]} { lappend faults "$name off its edge" }
        }
    }
}
if {[llength $faults]} {
    check_fail "pins: [llength $faults] faults, such as [lindex $faults 0]"
} else {
    check_pass "pins: signals on the bottom edge, biases on the top edge, none above $target_top_layer"
}

# ROUTING LAYERS
set faults {}
lassign [split $signal_layers -] - highest
if {$highest ne $target_top_layer} { lappend faults "the flow routes signals up to $highest" }
if {$supply_layer ne $target_supply_layer} { lappend faults "the flow puts the supply on $supply_layer" }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend faults "[$net getName] on [$layer getName]" }
    }
}
if {[llength $faults]} {
    check_fail "routing layers: [llength $faults] faults, such as [lindex $faults 0]"
} else {
    check_pass "routing layers: signals up to $target_top_layer, supply on $target_supply_layer"
}

# UTILIZATION
# Placed cells, fill aside, over the rows of the digital strip.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set density [expr {$cell_area / $row_area}]
lassign $target_density least most
if {$density < $least || $density > $most} {
    check_fail "utilization: [format %.3f $density] of the strip, outside $least to $most"
} else {
    check_pass "utilization: [format %.3f $density] of the strip ([format %.0f $cell_area] of [format %.0f $row_area] um2)"
}

# SCAN
# Every flop is a scan flop on one chain from scan_in to scan_out, and every scan and clock gate enable
# comes from scan_en, each through buffers or pairs of inverters alone.
proc through_buffers {net} {
    set nets [list $net]
    set parities [list 0]
    set loads {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set parity [lindex $parities $index]
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set out [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [[$inst findITerm Y] getNet]
                set parity [expr {!$parity}]
            } else {
                if {!$parity} { lappend loads $iterm }
                continue
            }
            if {$out ne "NULL"} {
                lappend nets $out
                lappend parities $parity
            }
            set parity [lindex $parities $index]
        }
    }
    list [lmap net $nets parity $parities { if {!$parity} { set net } else continue }] $loads $nets
}
set twins [lmap {plain scan} $scan_flops { set scan }]
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $twins} { lappend flops $inst }
    if {[dict exists $scan_flops $master]} { lappend plain [$inst getName] }
}
set faults {}
if {[llength $plain]} { lappend faults "[llength $plain] flops without scan, such as [lindex $plain 0]" }

set out_net [[$block findBTerm scan_out] getNet]
set net [[$block findBTerm scan_in] getNet]
set chain {}
while {1} {
    lassign [through_buffers $net] nets loads
    if {$out_net in $nets} break
    set next {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} { lappend faults "the chain splits or ends after [llength $chain] flops"; break }
    set inst [lindex $next 0]
    if {$inst in $chain} { lappend faults "the chain loops at [$inst getName]"; break }
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
}
if {[llength $chain] != [llength $flops]} {
    lappend faults "the chain holds [llength $chain] of [llength $flops] scan flops"
}
if {[llength $chain] && [is_first_stage [lindex $chain end]]} {
    lappend faults "the chain ends on the synchronizer stage [[lindex $chain end] getName]"
}

lassign [through_buffers [[$block findBTerm scan_en] getNet]] - loads nets
set enabled [lmap iterm $loads { if {[[$iterm getMTerm] getName] eq "SCE"} { $iterm getInst } else continue }]
foreach inst [concat $flops [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_master} { set inst } else continue }]] {
    if {$inst ni $enabled} { lappend faults "[$inst getName] takes SCE from elsewhere" }
}
foreach net $nets {
    set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    if {$fanout > 8} { lappend faults "scan_en net [$net getName] drives $fanout pins" }
}
if {[llength $faults]} {
    check_fail "scan: [llength $faults] faults, such as [lindex $faults 0]"
} else {
    check_pass "scan: one chain of [llength $chain] flops, scan_en on a tree of [llength $nets] nets"
}

check_summary

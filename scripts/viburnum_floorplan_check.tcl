source flow/common/checks.tcl

proc microns {value} { ord::dbu_to_microns $value }
proc box_microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value } }

# Area of the cells that count towards utilization: standard cells and macros
# other than pads, bond pads and fillers.
proc cell_area {block skip_masters} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isPad] || [$master isCover] || [$master isFiller] || $name in $skip_masters} continue
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

set stage $::env(VIBURNUM_CHECK_STAGE)
set column_area_file $::env(VIBURNUM_COLUMN_AREA)

# PARTITION
# The double column's own cells and front ends, from its placed database.
if {$stage eq "column"} {
    read_db $::env(VIBURNUM_CHECK_DB)
    set area [cell_area [ord::get_db_block] {}]
    set stream [open $column_area_file w]
    puts $stream [format %.3f $area]
    close $stream
    puts [format "COLUMN area %.1f um2" $area]
    exit 0
}

read_db $::env(VIBURNUM_CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(VIBURNUM_CHECK_EDIT)]} { source $::env(VIBURNUM_CHECK_EDIT) }
set core [box_microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_microns [$block getDieArea]]

# DIE
if {abs(([lindex $die 2] - [lindex $die 0]) - ([lindex $die 3] - [lindex $die 1])) > 0.01} {
    check_fail "die: not square ($die)"
} else {
    check_pass "die: square, [format %.2f [expr {[lindex $die 2] - [lindex $die 0]}]] um"
}

# UTILIZATION
# Counted flat: the top's cells and SRAMs, and each double column's cells and
# front ends in place of its footprint.
set columns {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "double_column"} { lappend columns $inst }
    if {[string match RM_IHPSG13_2P_* $master]} { lappend srams $inst }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {![file exists $column_area_file]} {
    check_fail "utilization: no area of the double column's placed database, so the flat figure is unknown"
} else {
    set stream [open $column_area_file]
    set column_area [string trim [read $stream]]
    close $stream
    set flat [expr {[cell_area $block {double_column}] + [llength $columns] * $column_area}]
    set utilization [expr {100.0 * $flat / $core_area}]
    set text [format "%.1f%% flat (%.0f um2 over a core of %.0f um2)" $utilization $flat $core_area]
    if {abs($utilization - 56.0) > 2.0} { check_fail "utilization: $text, not 56 +- 2%" } else { check_pass "utilization: $text" }
}

# PADS
# Each signal pin is on the side of the interface's pin table.
set sides {
    left {clk_core spi_sclk spi_cs_n spi_mosi spi_miso rst_n shutter test_pulse}
    bottom {lane_data lane_clk}
    right {clk_ro scan_en test_mode scan_in buf_full}
    top {bias}
}
set wrong {}
set found 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set name [regsub {\[\d+\]$} [$bterm getName] ""]
    set pad ""
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
    }
    if {$pad eq ""} { lappend wrong "[$bterm getName] has no pad"; continue }
    lassign [box_microns [$pad getBBox]] x0 y0 x1 y1
    set side [expr {$y1 < $core_y0 ? "bottom" : $y0 > $core_y1 ? "top" : $x1 < $core_x0 ? "left" : $x0 > $core_x1 ? "right" : "core"}]
    if {$name ni [dict get $sides $side]} { lappend wrong "[$bterm getName] on the $side side" }
    incr found
}
if {$found == 0} { lappend wrong "no signal pin found" }
if {[llength $wrong]} { check_fail "pads: [join $wrong {, }]" } else { check_pass "pads: $found signal pins on their sides" }

# MATRIX
# Eight double columns in a row at the top of the core, unturned, so that their
# signal pins face down and the bias pins up.
set wrong {}
set columns [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $columns]
set previous ""
foreach inst $columns {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] in [$inst getOrient]" }
    if {abs($y1 - $core_y1) > 0.01} { lappend wrong "[$inst getName] not at the core's top" }
    if {$previous ne "" && abs($x0 - $previous) > 0.01} { lappend wrong "[$inst getName] does not abut its neighbour" }
    set previous $x1
}
if {[llength $columns] != 8} { lappend wrong "[llength $columns] double columns" }
if {[llength $wrong]} { check_fail "matrix: [join $wrong {, }]" } else { check_pass "matrix: 8 abutting double columns at the top" }

# BIASES
# Each bias pad drives the bias pins of the eight double columns by a bare wire. Antenna diodes may
# hang on it, but no cell may buffer it.
set wrong {}
set bias_pads [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_pad_top_bias_*]
foreach name $bias_pads {
    set net [[[$block findInst $name] findITerm padres] getNet]
    if {$net eq "NULL"} { lappend wrong "$name unconnected"; continue }
    set loads 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "double_column" && [string match bias* [[$iterm getMTerm] getName]]} {
            incr loads
        } elseif {[$iterm getInst] ne [$block findInst $name] && [$master getName] ne "sg13g2_antennanp"} {
            lappend wrong "[[$iterm getInst] getName] ([$master getName]) on [$net getName]"
        }
    }
    if {$loads != 8} { lappend wrong "[$net getName] reaches $loads double columns" }
}
if {[llength $bias_pads] != 3} { lappend wrong "[llength $bias_pads] bias pads" }
if {[llength $wrong]} { check_fail "biases: [join [lrange $wrong 0 9] {, }]" } else { check_pass "biases: three bare nets, each to eight double columns" }

# SRAMS
# Each SRAM lies under the matrix with its pins facing the SRAM of its pair
# across the channel, and most of its width under one double column.
set wrong {}
set matrix_bottom [lindex [box_microns [[lindex $columns 0] getBBox]] 1]
foreach inst $srams {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    if {$y1 > $matrix_bottom} { lappend wrong "$name reaches into the matrix" }
    set pin [$inst findITerm A_CLK]
    lassign [box_microns [$pin getBBox]] px0 - px1 -
    set pins_east [expr {$px1 > ($x0 + $x1) / 2}]
    set across [expr {$pins_east ? $x1 : $x0}]
    set partner ""
    foreach other $srams {
        if {$other eq $inst} continue
        lassign [box_microns [$other getBBox]] ox0 - ox1 -
        if {($pins_east && $ox0 > $x1 && $ox0 - $x1 < 80) || (!$pins_east && $ox1 < $x0 && $x0 - $ox1 < 80)} { set partner $other }
    }
    if {$partner eq ""} {
        lappend wrong "$name has no SRAM facing its pins"
    } else {
        set partner_pin [$partner findITerm A_CLK]
        lassign [box_microns [$partner_pin getBBox]] qx0 - qx1 -
        lassign [box_microns [$partner getBBox]] ox0 - ox1 -
        if {[expr {$qx1 > ($ox0 + $ox1) / 2}] == $pins_east} { lappend wrong "$name and its partner face the same way" }
    }
    set best 0.0
    foreach column $columns {
        lassign [box_microns [$column getBBox]] cx0 - cx1 -
        set best [expr {max($best, min($x1, $cx1) - max($x0, $cx0))}]
    }
    if {$best < 0.5 * ($x1 - $x0)} { lappend wrong "$name is not under one double column" }
}
if {[llength $srams] != 8} { lappend wrong "[llength $srams] SRAMs" }
if {[llength $wrong]} { check_fail "srams: [join $wrong {, }]" } else { check_pass "srams: 8 in facing pairs under their columns" }

# KEEP-OUTS
# Metal1 to Metal4 are blocked over every SRAM, and no cell comes within 2 um of
# a macro.
set wrong {}
foreach inst $srams {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set layers {}
    foreach obstruction [$block getObstructions] {
        lassign [box_microns [$obstruction getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 + 1.01 && $ox1 >= $x1 - 1.01 && $oy0 <= $y0 && $oy1 >= $y1} {
            lappend layers [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        if {$layer ni $layers} { lappend wrong "[$inst getName] open on $layer" }
    }
    if {"Metal5" in $layers} { lappend wrong "[$inst getName] blocked on Metal5" }
}
set halo 2.0
set macros [concat $columns $srams]
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 0.01 && $x0 < $mx1 + $halo - 0.01 && $y1 > $my0 - $halo + 0.01 && $y0 < $my1 + $halo - 0.01} {
            lappend wrong "[$inst getName] within $halo um of [$macro getName]"
            break
        }
    }
    if {[llength $wrong] > 10} break
}
if {[llength $wrong]} { check_fail "keep-outs: [join [lrange $wrong 0 9] {, }]" } else { check_pass "keep-outs: SRAMs blocked on Metal1 to Metal4, cells clear of macros" }

check_summary

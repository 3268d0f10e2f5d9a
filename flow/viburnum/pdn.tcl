source flow/viburnum/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# SUPPLY NETS
foreach {name type} {VDD POWER VSS GROUND VDDA POWER VSSA GROUND IOVDD POWER IOVSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSpecial
    $net setSigType $type
}

# Cells, SRAMs and the double columns' digital supply, then the pads'. The
# analog pads of the front-end supply have no signal net, so both their pins go
# to VDDA or VSSA.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram$} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram$} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram$} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDDA -inst_pattern {.*u_double_column$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {.*u_double_column$} -pin_pattern {^VSSA$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pad_top_vdda_\d+$} -pin_pattern {^pad(res)?$} -power
add_global_connection -net VSSA -inst_pattern {^u_pad_top_vssa_\d+$} -pin_pattern {^pad(res)?$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# MATRIX GEOMETRY
# TopMetal2 straps cross the double columns along the pixel row boundaries,
# between the rows of sensor bump pads.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $column_master} continue
    set matrix_bottom [microns [[$inst getBBox] yMin]]
    break
}
set core_bottom [microns [[$block getCoreArea] yMin]]
set pixel_pitch 52.92
set pair_pitch [expr {2 * $pixel_pitch}]

# A strap set is two 7.5 um straps 5 um apart, centred on a row boundary. It
# keeps 6.5 um from the 20 um bump pads of the rows above and below. Boundaries
# alternate between the digital and the front-end supply. TopMetal2 lines wider
# than 5 um that run side by side for over 50 um keep 5 um apart (the kit's
# recommended rule TM2.bR), which sets the gap here and in the ring.
set strap_width 7.5
set strap_gap 5.0
set strap_offset [expr {($strap_width + $strap_gap) / 2}]
proc strap_offset {centre} {
    upvar pair_pitch pitch core_bottom bottom
    set offset [expr {fmod($centre - $bottom, $pitch)}]
    expr {$offset < 0 ? $offset + $pitch : $offset}
}

# CORE GRID
# Rails on Metal1, straps on TopMetal1 and TopMetal2, and a ring of both in the
# gap between the core and the pads, fed by the supply pads.
define_pdn_grid -name core -voltage_domains CORE
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 6.0
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pad_layers {TopMetal1 TopMetal2} \
    -nets {VDD VSS} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 75.6 -offset 13.6 \
    -nets {VDD VSS} -extend_to_core_ring
foreach {nets centre} [list {VDD VSS} [expr {$matrix_bottom - $strap_offset}] \
        {VDDA VSSA} [expr {$matrix_bottom + $pixel_pitch - $strap_offset}]] {
    add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_gap -pitch $pair_pitch \
        -offset [strap_offset $centre] -nets $nets -starts_with POWER -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS
# Turned by 90 degrees, an SRAM has its Metal4 supply pins as horizontal bands,
# VDD (with VDDARRAY) and VSS alternating at 8.84 um. A Metal5 strap lies on
# every band, within its width, and TopMetal1 crosses the Metal5 straps. The
# bands between them leave Metal5 tracks free for signals over the SRAM.
set sram_band_pitch 17.68
set sram_vdd_band 8.355
set sram_vss_band 17.195
set sram_strap_width 4.0
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_band_pitch \
    -offset $sram_vdd_band -nets VDD
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_band_pitch \
    -offset $sram_vss_band -nets VSS
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# DOUBLE COLUMNS
# Their supply pins are TopMetal1 stripes along the column, which the core
# grid's TopMetal2 straps cross.
define_pdn_grid -name column -macro -cells $column_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid column -layers {TopMetal1 TopMetal2}

pdngen

# ANALOG PADS
# The grid tool does not join the analog pads' core-side pins (Metal2 and Metal3), so each VDDA and VSSA
# pad gets its own wire: a via stack from its pin to TopMetal1 in the gap above the ring, and a TopMetal1
# strap under the ring's TopMetal2 onto the top end of the nearest double column stripe of the same net.
set tech [[ord::get_db] getTech]
proc dbu {value} { ord::microns_to_dbu $value }
proc via_array {name rule bottom cut top size spacing bottom_enclosure top_enclosure cuts} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaGenerateRule [$::tech findViaGenerateRule $rule]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer $bottom]
    $params setCutLayer [$::tech findLayer $cut]
    $params setTopLayer [$::tech findLayer $top]
    $params setXCutSize [dbu $size]
    $params setYCutSize [dbu $size]
    $params setXCutSpacing [dbu $spacing]
    $params setYCutSpacing [dbu $spacing]
    foreach setter {setXBottomEnclosure setYBottomEnclosure} { $params $setter [dbu $bottom_enclosure] }
    foreach setter {setXTopEnclosure setYTopEnclosure} { $params $setter [dbu $top_enclosure] }
    $params setNumCutRows 1
    $params setNumCutCols $cuts
    $via setViaParams $params
    return $via
}
set pad_vias [list \
    [via_array analog_pad_via2 via2Array Metal2 Via2 Metal3 0.19 0.22 0.05 0.05 10] \
    [via_array analog_pad_via3 via3Array Metal3 Via3 Metal4 0.19 0.22 0.05 0.05 10] \
    [via_array analog_pad_via4 via4Array Metal4 Via4 Metal5 0.19 0.22 0.05 0.05 10] \
    [via_array analog_pad_via5 viagen56 Metal5 TopVia1 TopMetal1 0.42 0.42 0.1 0.42 5]]

proc absolute_boxes {inst pin layer} {
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            [$inst getTransform] apply $rect
            lappend boxes [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { microns $value }]
        }
    }
    return $boxes
}

set core_top [microns [[$block getCoreArea] yMax]]
set ring_top [expr {$core_top + $ring_offset + 2 * $ring_width + $ring_spacing}]
foreach {net pattern} {VDDA {^u_pad_top_vdda_\d+$} VSSA {^u_pad_top_vssa_\d+$}} {
    set stripes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $column_master} continue
        foreach box [absolute_boxes $inst $net TopMetal1] {
            if {abs([lindex $box 3] - $core_top) < 0.01 && [lindex $box 3] - [lindex $box 1] > 100.0} { lappend stripes $box }
        }
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set pin [lindex [lsort -real -index 1 [absolute_boxes $inst pad Metal2]] 0]
        lassign $pin x0 y0 x1 y1
        if {$y0 < $ring_top + 4.0} { error "pdn: [$inst getName] is not a top pad clear of the ring" }
        set middle [expr {($x0 + $x1) / 2}]
        set stripe [lindex [lsort -real -index 0 [lmap box $stripes { list [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $middle)}] $box }]] 0 1]
        lassign $stripe sx0 - sx1 -
        set bottom [expr {$ring_top + 4.0}]
        set top [expr {$y0 - 1.0}]
        odb::dbSBox_create $swire [$tech findLayer Metal2] [dbu [expr {$middle - 6.0}]] [dbu $bottom] [dbu [expr {$middle + 6.0}]] [dbu $y1] STRIPE

        # padres, the pad's pin behind its series resistor, is on the same net and is joined on Metal2 by a
        # bar that keeps clear of the pad's edge, where its own metal begins.
        lassign [lindex [lsort -real -index 1 [absolute_boxes $inst padres Metal2]] 0] rx0 - rx1 -
        odb::dbSBox_create $swire [$tech findLayer Metal2] [dbu [expr {min($rx0, $middle - 6.0)}]] [dbu [expr {$y0 - 2.0}]] \
            [dbu [expr {max($rx1, $middle + 6.0)}]] [dbu [expr {$y0 - 0.5}]] STRIPE
        odb::dbSBox_create $swire [$tech findLayer Metal2] [dbu $rx0] [dbu [expr {$y0 - 2.0}]] [dbu $rx1] [dbu [expr {$y0 + 1.0}]] STRIPE
        foreach layer {Metal3 Metal4 Metal5} {
            odb::dbSBox_create $swire [$tech findLayer $layer] [dbu [expr {$middle - 6.0}]] [dbu $bottom] [dbu [expr {$middle + 6.0}]] [dbu $top] STRIPE
        }
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] [dbu [expr {min($sx0, $middle - 6.0)}]] [dbu $bottom] \
            [dbu [expr {max($sx1, $middle + 6.0)}]] [dbu $top] STRIPE
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] [dbu $sx0] [dbu $core_top] [dbu $sx1] [dbu $top] STRIPE
        for {set y [expr {$bottom + 1.5}]} {$y < $top - 1.0} {set y [expr {$y + 2.0}]} {
            foreach via $pad_vias { odb::dbSBox_create $swire $via [dbu $middle] [dbu $y] STRIPE }
        }
        puts [format "PDN %s pad %s joined at x %.2f to the stripe at %.2f" $net [$inst getName] $middle $sx0]
    }
}

save_stage pdn

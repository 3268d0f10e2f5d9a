source flow/double_column/setup.tcl

read_platform_libraries
read_platform_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc
set_platform_rc
set_platform_dont_use

# ANALOG NETS
# The biases run unbuffered from their pins to every front end, so no step may touch them.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match bias* [$bterm getName]]} { [$bterm getNet] setDoNotTouch 1 }
}

# SIZES
# A pixel is 14 cell rows tall. Its width gives the digital strip about 70% density after scan.
set row_height 3.78
set rows_per_pixel 14
set pixel_rows [package_parameter ROWS]
set pitch_y [expr {$rows_per_pixel * $row_height}]
set pitch_x 84.00
set width [expr {2 * $pitch_x}]
set height [expr {$pixel_rows * $pitch_y}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite

# The first and last rows are removed, so that no rail lies on the die edge and the bottom pins have room.
foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y == 0 || $y == [ord::microns_to_dbu [expr {$height - $row_height}]]} { odb::dbRow_destroy $row }
}

source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# FRONT ENDS
# Front ends line the two outer edges, one per pixel, with their signal pins facing the digital strip.
set frontend [[ord::get_db] findMaster $frontend_master]
set frontend_width [ord::dbu_to_microns [$frontend getWidth]]
set frontend_height [ord::dbu_to_microns [$frontend getHeight]]

set pin_x 0
set pin_count 0
foreach mterm [$frontend getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr pin_count
}
set pins_east [expr {$pin_x / $pin_count > [$frontend getWidth] / 2.0}]
set orientation [expr {$pins_east ? {0 R0 1 MY} : {0 MY 1 R0}}]

set frontend_y [expr {($pitch_y - $frontend_height) / 2}]
set frontends {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^g_sp\\?\[(\d+)\\?\]\.u_superpixel\.g_px\\?\[(\d+)\\?\]\.u_pixel\.u_frontend$} $name -> superpixel pixel]} continue
    set row [expr {4 * $superpixel + $pixel / 2}]
    set side [expr {$pixel % 2}]
    set x [expr {$side ? $width - $frontend_width : 0.0}]
    set y [expr {$row * $pitch_y + $frontend_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientation $side] -exact
    $inst setPlacementStatus LOCKED
    lappend frontends [list $inst $row $side]
}
if {[llength $frontends] != 2 * $pixel_rows} {
    error "floorplan: found [llength $frontends] front ends by name, expected [expr {2 * $pixel_rows}]"
}

# Rows stay clear of the front ends, with room for the router to reach their pins.
set frontend_halo 1.92
cut_rows -halo_width_x $frontend_halo -halo_width_y 0

# The front ends' Metal1 to Metal3 obstructions are over 10 um wide, so a wire that runs beside one for
# more than 10 um needs the wide-metal spacing of the LEF (0.6 um, rule M2.f), but the router keeps only
# the minimum spacing to an obstruction. Each obstruction side on a front end's outline is therefore
# extended by a routing keep-out of that spacing.
set die [[ord::get_db_block] getDieArea]
foreach entry $frontends {
    set inst [lindex $entry 0]
    set outline [$inst getBBox]
    foreach obstruction [$frontend getObstructions] {
        set layer [$obstruction getTechLayer]
        if {[$layer getName] ni {Metal1 Metal2 Metal3}} continue
        set margin [$layer getSpacing [$frontend getWidth] [$frontend getHeight]]
        set box [odb::Rect]
        $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        [$inst getTransform] apply $box
        set x0 [expr {[$box xMin] == [$outline xMin] ? max([$box xMin] - $margin, [$die xMin]) : [$box xMin]}]
        set y0 [expr {[$box yMin] == [$outline yMin] ? max([$box yMin] - $margin, [$die yMin]) : [$box yMin]}]
        set x1 [expr {[$box xMax] == [$outline xMax] ? min([$box xMax] + $margin, [$die xMax]) : [$box xMax]}]
        set y1 [expr {[$box yMax] == [$outline yMax] ? min([$box yMax] + $margin, [$die yMax]) : [$box yMax]}]
        create_obstruction -layer [$layer getName] -region [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
    }
}

# BUMP PADS
# Each 20 um TopMetal2 bump pad is centred on its pixel, so that pads of all double columns sit at the
# pixel pitch, and a TopMetal2 link joins it to the front end's sensor via stack. Both are reserved here
# for the top, whose TopMetal2 straps run between the pad rows.
set pad_size 20.0
set link_width 6.0
proc frontend_stack {inst} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "TopMetal1"} continue
        set x0 [$obstruction xMin]
        set x1 [$obstruction xMax]
        set y0 [$obstruction yMin]
        set y1 [$obstruction yMax]
        switch [$inst getOrient] {
            R0 { }
            MY { lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1 }
            default { error "floorplan: front end [$inst getName] in orientation [$inst getOrient]" }
        }
        return [lmap value [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] { ord::dbu_to_microns $value }]
    }
    error "floorplan: [$master getName] has no TopMetal1 obstruction for its sensor via stack"
}

foreach entry $frontends {
    lassign $entry inst row side
    set center_x [expr {($side + 0.5) * $pitch_x}]
    set center_y [expr {($row + 0.5) * $pitch_y}]
    set half [expr {$pad_size / 2}]
    create_obstruction -layer TopMetal2 -region [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
        [expr {$center_x + $half}] [expr {$center_y + $half}]]

    lassign [frontend_stack $inst] x0 y0 x1 y1
    set link_y [expr {($y0 + $y1) / 2}]
    set link_half [expr {$link_width / 2}]
    if {$side == 0} {
        set region [list $x0 [expr {$link_y - $link_half}] [expr {$center_x - $half}] [expr {$link_y + $link_half}]]
    } else {
        set region [list [expr {$center_x + $half}] [expr {$link_y - $link_half}] $x1 [expr {$link_y + $link_half}]]
    }
    create_obstruction -layer TopMetal2 -region $region
}

# PIXEL REGIONS
# Each pixel's cells stay in its own row band, on its side of the strip next to its front end. A 20 um
# channel down the middle of the strip stays free for the arbiter, the clock gates and the buffers,
# because a region is closed to every cell that is not its own.
set channel 20.0
proc add_region {name box prefixes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $cell] == 0} { $group addInst $inst; incr count; break }
        }
    }
    if {$count == 0} { error "floorplan: no cells found for $name" }
}

set strip_left [expr {$frontend_width + $frontend_halo}]
set strip_right [expr {$width - $frontend_width - $frontend_halo}]
for {set row 0} {$row < $pixel_rows} {incr row} {
    set superpixel [expr {$row / 4}]
    set low [expr {$row * $pitch_y}]
    set high [expr {($row + 1) * $pitch_y}]
    foreach side {0 1} {
        set pixel [expr {2 * ($row % 4) + $side}]
        set box [expr {$side ? [list [expr {($width + $channel) / 2}] $low $strip_right $high] \
            : [list $strip_left $low [expr {($width - $channel) / 2}] $high]}]
        add_region pixel_${row}_$side $box [list "g_sp\[$superpixel\].u_superpixel.g_px\[$pixel\].u_pixel."]
    }
}

# PINS
# Signal pins lie on the bottom edge of the strip, facing the end of column below. Configuration, test
# and scan inputs come first, then the sequencer's signals and the clock in the middle, then the hit word
# in the order of its bits, so that the wires to the end of column need not cross.
set bottom_pins {
    scan_in config_in config_shift config_rst_n config_out test_pulse scan_en
    tot_enable shutter_sync all_done rst_n clk column_done hit_ready hit_valid
    hit_pixel[4] hit_pixel[3] hit_pixel[2] hit_pixel[1] hit_pixel[0]
    hit_toa[7] hit_toa[6] hit_toa[5] hit_toa[4] hit_toa[3] hit_toa[2] hit_toa[1] hit_toa[0]
    hit_tot[3] hit_tot[2] hit_tot[1] hit_tot[0] scan_out
}
set pin_layer Metal4
set pin_pitch 2.88
set first [expr {$width / 2 - ([llength $bottom_pins] - 1) * $pin_pitch / 2}]
set first [expr {round($first / 0.48) * 0.48}]
foreach name $bottom_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list $first 0] -force_to_die_boundary
    set first [expr {$first + $pin_pitch}]
}

# The biases enter on the top edge, facing the bias pads, straight above the Metal4 lines that their
# pins form through the left column of front ends.
set left [lindex [lsearch -inline -index 2 $frontends 0] 0]
foreach name {bias[0] bias[1] bias[2]} {
    set iterm [$left findITerm $name]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x $height] \
        -force_to_die_boundary
}

# SCAN
# The swap comes before the grid is built; the chain is stitched after the first global placement.
set pairs {}
foreach {plain scan} $scan_flops { dict set pairs $plain $scan }
scan_swap $pairs scan_en
scan_gate_clock_gates $clock_gate_master scan_en

source flow/double_column/pdn.tcl

report_design_area
save_stage floorplan

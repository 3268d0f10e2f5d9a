source flow/viburnum/setup.tcl

read_platform_libraries
read_platform_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc
set_platform_rc
set_platform_dont_use

set block [ord::get_db_block]

proc microns {value} { ord::dbu_to_microns $value }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "floorplan: no master $name" }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Instances of a master, keyed by the index that the pattern takes from their names.
proc instances_by_index {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> index]} { error "floorplan: [$inst getName] does not match $pattern" }
        dict set found $index $inst
    }
    return [lsort -integer -stride 2 -index 0 $found]
}

# DIE AND CORE
# The core holds the flat area of cells and macros at 56%, and its side is a
# whole number of rows and sites. The pads stand 140 um inside the die edge,
# 70 um for the bond pads and 70 um for the seal ring, and the core keeps about
# 50 um from the pads for the supply ring and the pad wires.
set site_width 0.48
set row_height 3.78
set core_sites 3714
set core_rows 472
set die_size 2525.0
set pad_offset 140.0
lassign [master_size sg13g2_IOPadIn] - pad_depth

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x [expr {round(($die_size - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_size - $core_height) / 2 / $row_height) * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_middle [expr {$core_x + $core_width / 2}]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top] -site CoreSite
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# PAD RING
# Each side is listed in the order of the package, left to right on the top and
# bottom and bottom to top on the sides. Lane pads sit in the middle of the
# bottom edge under the drain, clk_ro low on the right beside the drain band and
# clk_core on the left at the height of the end-of-column band.
set pad_sides {
    IO_SOUTH {
        u_pad_bottom_vdd_0 u_pad_bottom_iovdd_0 u_pad_bottom_lane_data_0 u_pad_bottom_lane_data_1
        u_pad_bottom_lane_data_2 u_pad_bottom_iovss_0 u_pad_bottom_lane_data_3 u_pad_bottom_vss_0
        u_pad_bottom_lane_clk u_pad_bottom_vdd_1 u_pad_bottom_lane_data_4 u_pad_bottom_iovdd_1
        u_pad_bottom_lane_data_5 u_pad_bottom_lane_data_6 u_pad_bottom_lane_data_7 u_pad_bottom_vss_1
    }
    IO_WEST {
        u_pad_left_iovss_0 u_pad_left_spi_miso u_pad_left_spi_mosi u_pad_left_spi_cs_n
        u_pad_left_spi_sclk u_pad_left_rst_n u_pad_left_vdd_0 u_pad_left_clk_core
        u_pad_left_vss_0 u_pad_left_shutter u_pad_left_vdd_1 u_pad_left_iovdd_0
        u_pad_left_test_pulse u_pad_left_vss_1 u_pad_left_iovss_1 u_pad_left_vdd_2
    }
    IO_EAST {
        u_pad_right_vss_0 u_pad_right_clk_ro u_pad_right_vdd_0 u_pad_right_iovdd_0
        u_pad_right_buf_full u_pad_right_vss_1 u_pad_right_scan_en u_pad_right_test_mode
        u_pad_right_iovss_0 u_pad_right_scan_in_0 u_pad_right_scan_in_1 u_pad_right_vdd_1
        u_pad_right_scan_in_2 u_pad_right_scan_in_3 u_pad_right_iovdd_1 u_pad_right_vss_2
    }
    IO_NORTH {
        u_pad_top_vdd_0 u_pad_top_vss_0 u_pad_top_iovdd_0 u_pad_top_vdd_1
        u_pad_top_vssa_0 u_pad_top_vdda_0 u_pad_top_bias_0 u_pad_top_bias_1
        u_pad_top_bias_2 u_pad_top_vdda_1 u_pad_top_vssa_1 u_pad_top_vss_1
        u_pad_top_iovss_0 u_pad_top_vdd_2 u_pad_top_vss_2 u_pad_top_iovss_1
    }
}
set listed [concat {*}[dict values $pad_sides]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && $name ni $listed} {
        error "floorplan: pad $name is on no side"
    }
}
foreach name $listed {
    if {[$block findInst $name] eq "NULL"} { error "floorplan: pad $name is not in the netlist" }
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pad_top_vdda_\d+$} -pin_pattern {^pad(res)?$} -power
add_global_connection -net VSSA -inst_pattern {^u_pad_top_vssa_\d+$} -pin_pattern {^pad(res)?$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset
dict for {row pads} $pad_sides { place_pads -row $row {*}$pads }
place_corners sg13g2_Corner

# Pads stand about 35 um apart, so no two supply pads abut, and the fillers
# close every gap of the ring.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row [dict keys $pad_sides] { place_io_fill -row $row {*}$io_fillers }
connect_by_abutment

remove_io_rows
global_connect

# PAD PINS
# Each port is a Metal5 pin on its pad's outer edge, where the pad's own pin
# stacks Metal2 to TopMetal2. The 70 um bond pads are drawn outside that edge in
# the GDS alone, so that no port of the database lies above Metal5.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
set pins 0
foreach name $listed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set edge {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal5" || [$box yMin] != 0 || [microns [$box yMax]] > 5.0} continue
                set edge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$edge eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "floorplan: $name/[[$iterm getMTerm] getName] has no net" }
        $net setSpecial
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} {
            set type [expr {[string match *VSS* [$net getName]] ? "GROUND" : "POWER"}]
            $net setSigType $type
            set bterm [odb::dbBTerm_create $net [$net getName]]
            $bterm setIoType INOUT
            $bterm setSigType $type
        } else {
            set bterm [lindex $bterms 0]
        }
        [$inst getTransform] apply $edge
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $pin_layer [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]
        $bpin setPlacementStatus FIRM
        incr pins
    }
}
if {$pins != [llength $listed]} { error "floorplan: $pins pad pins for [llength $listed] pads" }

# ANALOG BIASES
# The bias pads feed every front end as analog levels, so repair must never buffer or resize their nets.
foreach pad [get_cells {u_pad_top_bias_*}] {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $pad]/padres]]
}
if {[llength [get_cells {u_pad_top_bias_*}]] != 3} { error "floorplan: not three bias pads" }

# MATRIX
# Eight abutting double columns, centred at the top of the core under the
# sensor, with their signal pins down towards the end of column.
lassign [master_size $column_master] column_width column_height
set columns [instances_by_index $column_master {^u_core\.g_dc\\?\[(\d+)\\?\]\.u_double_column$}]
if {[dict size $columns] != 8} { error "floorplan: found [dict size $columns] double columns" }
set matrix_left [expr {$core_middle - 4 * $column_width}]
set matrix_bottom [expr {$core_top - $column_height}]
dict for {index inst} $columns {
    set x [expr {$matrix_left + $index * $column_width}]
    place_macro -macro_name [$inst getName] -location [list $x $matrix_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# END-OF-COLUMN BAND
# 60 um under the matrix for the column outputs, the close and TOT-enable
# broadcast and the core clock trunk from the left pad.
set band_height 60.0
set band_bottom [expr {$matrix_bottom - $band_height}]

# SRAM ROW
# The SRAMs are turned by 90 degrees, each under its own double column, in
# mirrored pairs whose pin edges face a common channel. The channel holds the
# pair's two end-of-column units and read pointers next to the pins. Pairs
# stand 6 um apart, so that the edges of two SRAMs never meet.
# The channel is 64 um wide: at 40 um its vertical tracks fell about 40% short
# of the read data, pointers and column wires that run down it, and global
# routing overflowed along every channel.
lassign [master_size $sram_master] sram_length sram_depth
set channel_width 64.0
set pair_gap 6.0
set pair_pitch [expr {2 * $sram_depth + $channel_width + $pair_gap}]
set sram_top [expr {$core_y + floor(($band_bottom - $core_y) / $row_height) * $row_height}]
set sram_bottom [expr {$sram_top - $sram_length}]

# R90 leaves the pins of the left SRAM on its east edge, MXR90 mirrors it for
# the right one with its pins on the west edge.
set srams [instances_by_index $sram_master {^u_core\.g_eoc\\?\[(\d+)\\?\]\.u_hit_buffer\.u_sram$}]
if {[dict size $srams] != 8} { error "floorplan: found [dict size $srams] SRAMs" }
set channels {}
dict for {index inst} $srams {
    set pair [expr {$index / 2}]
    set pair_middle [expr {$core_middle + ($pair - 1.5) * $pair_pitch}]
    if {$index % 2 == 0} {
        set x [expr {$pair_middle - $channel_width / 2 - $sram_depth}]
        set orientation R90
    } else {
        set x [expr {$pair_middle + $channel_width / 2}]
        set orientation MXR90
    }
    set x [expr {round($x / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set channels $pair [list [expr {$pair_middle - $channel_width / 2}] [expr {$pair_middle + $channel_width / 2}]]
}
set row_left [expr {$core_middle - 2 * $pair_pitch + $pair_gap / 2}]
set row_right [expr {$core_middle + 2 * $pair_pitch - $pair_gap / 2}]

# Only Metal5 crosses an SRAM. The blockages stop 1 um short of the pin edge,
# so that the router still reaches every pin from the channel.
set pin_clearance 1.0
dict for {index inst} $srams {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {$index % 2 == 0} { set x1 [expr {$x1 - $pin_clearance}] } else { set x0 [expr {$x0 + $pin_clearance}] }
    foreach layer $sram_blocked_layers {
        create_obstruction -layer $layer -region [list $x0 $y0 $x1 $y1]
    }
}

# ROWS
# Rows keep 2 um from every macro, and 3 um at the sides. The SRAM's n-well
# reaches 0.225 um past its pin edge, and a cell's n-well 1.87 um away broke
# the 1.8 um p-well width between wells of different nets (NW.b1). The slivers
# left between pairs, and beside a pair's outer edges, take no cells.
set macro_halo 2.0
set macro_side_halo 3.0
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo -row_min_width 10.0

# The rows beside the matrix, and right of the SRAM row, are removed. No unit
# is placed there, and the GDS needs the free area for its Activ and GatPoly
# fill, which may not lie over a cell.
set matrix_right [expr {$matrix_left + 8 * $column_width}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] x0 y0 x1 y1
    set beside_matrix [expr {$y1 > $matrix_bottom - $macro_halo && ($x1 <= $matrix_left || $x0 >= $matrix_right)}]
    set beside_srams [expr {$x0 >= $row_right && $y0 >= $sram_bottom - $macro_halo && $y1 <= $sram_top}]
    if {$beside_matrix || $beside_srams} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "FLOORPLAN $removed rows beside the matrix and the SRAM row removed"

# REGIONS
# Each channel takes its pair's two end-of-column units and the drain's read
# pointers of those buffers. The drain and serializer stay in the band under
# the SRAMs near the lane pads, and the control units on the left next to their
# pads. A cell joins the first region that names it.
proc add_region {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        foreach inst [get_cells $pattern] {
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock] || [$db_inst getGroup] ne "NULL"} continue
            $group addInst $db_inst
            incr count
        }
    }
    if {$count == 0} { error "floorplan: region $name takes no cell" }
    puts "REGION $name [format {%.1f %.1f %.1f %.1f} {*}$box] cells $count"
}

dict for {pair span} $channels {
    lassign $span x0 x1
    set left [expr {2 * $pair}]
    set right [expr {2 * $pair + 1}]
    add_region channel_$pair [list $x0 $sram_bottom $x1 $band_bottom] [list \
        "u_core.g_eoc\[$left\].*" "u_core.g_eoc\[$right\].*" \
        "u_core.u_drain.g_buffer\[$left\].*" "u_core.u_drain.g_buffer\[$right\].*"]
}

set drain_top [expr {$sram_bottom - $macro_halo}]
add_region drain [list $row_left $core_y $row_right $drain_top] \
    {u_core.u_drain.* u_core.u_lane_serializer.*}

set control_right [expr {$row_left - 20.0}]
add_region control [list $core_x $core_y $control_right $band_bottom] \
    {u_core.u_frame_sequencer.* u_core.u_spi_slave.* u_core.u_register_file.* u_core.u_config_loader.* u_core.u_clock_reset.*}

# Only registers keep their unit's name through synthesis. A gate whose nets
# reach the registers of one region alone joins that region, so that the placer
# does not push a unit's logic out of its own region. Wide nets such as resets
# are left out of the count.
proc absorb_gates {max_fanout} {
    set block [ord::get_db_block]
    while 1 {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![string match _* [$inst getName]]} continue
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $max_fanout} continue
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} { dict set groups [$group getName] $group }
                }
            }
            if {[dict size $groups] == 1} {
                [lindex [dict values $groups] 0] addInst $inst
                incr joined
            }
        }
        if {$joined == 0} break
    }
    foreach group [$block getGroups] { puts "REGION [$group getName] cells [llength [$group getInsts]]" }
}
absorb_gates 16
source flow/viburnum/regions.tcl
join_by_loads

# SCAN FLOPS
# Top flops take their scan twins here, before the power grid is built.
source flow/viburnum/scan.tcl
swap_scan_flops

puts [format "FLOORPLAN die %.2f core %.2f x %.2f at %.2f %.2f" $die_size $core_width $core_height $core_x $core_y]
puts [format "FLOORPLAN matrix x %.2f y %.2f, band %.2f to %.2f, SRAM row %.2f to %.2f, x %.2f to %.2f" \
    $matrix_left $matrix_bottom $band_bottom $matrix_bottom $sram_bottom $sram_top $row_left $row_right]
report_design_area
save_stage floorplan

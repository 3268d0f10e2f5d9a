source flow/viburnum/setup.tcl
source flow/viburnum/clock_tree.tcl
source flow/viburnum/regions.tcl
load_stage place
read_modes
run_hook after_constraints

set block [ord::get_db_block]

# GEOMETRY
# Trunks run in the two bands, and each pair of double columns has its channel below it.
set matrix_bottom Inf
set sram_top -Inf
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [instance_box $inst] x0 y0 x1 y1
    if {$master eq $column_master} { set matrix_bottom [expr {min($matrix_bottom, $y0)}] }
    if {$master eq $sram_master} { set sram_top [expr {max($sram_top, $y1)}] }
}
set band_y [expr {($matrix_bottom + $sram_top) / 2}]
lassign [region_box drain] drain_x0 drain_y0 drain_x1 drain_y1
lassign [region_box control] control_x0 control_y0 control_x1 control_y1
lassign [microns_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set drain_y [expr {($drain_y0 + $drain_y1) / 2}]
set channel_x {}
for {set k 0} {$k < 4} {incr k} {
    lassign [region_box channel_$k] x0 y0 x1 y1
    lappend channel_x [expr {($x0 + $x1) / 2}]
}
set matrix_x [expr {([lindex $channel_x 0] + [lindex $channel_x 3]) / 2}]
set half_x [list [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2}] \
    [expr {([lindex $channel_x 2] + [lindex $channel_x 3]) / 2}]]

# The SRAM clock pins lie halfway up the channel, A_CLK above B_CLK.
set sram_a_y [pin_y [$block findInst "u_core.g_eoc\\\[0\\\].u_hit_buffer.u_sram"] A_CLK]
set sram_b_y [pin_y [$block findInst "u_core.g_eoc\\\[0\\\].u_hit_buffer.u_sram"] B_CLK]

# CORE TRUNK
# From the left pad along the end-of-column band to the middle of the matrix, then split twice to one
# tap above each channel. A tap drives the pair's two double columns, its two SRAM A ports and the
# channel's flops, each on a branch of its own.
set core_root [pad_net u_pad_left_clk_core p2c]
set core_sinks [clock_loads $core_root]
set trunk [clock_cell clk_core_trunk_0 sg13g2_buf_16 [expr {$core_x0 + 8.0}] $band_y $core_root]
set control_tap [clock_cell clk_core_control sg13g2_buf_4 [expr {($control_x0 + $control_x1) / 2}] [expr {$control_y1 - 40.0}] $trunk]
set middle [clock_cell clk_core_trunk_1 sg13g2_buf_16 $matrix_x $band_y $trunk]
set core_taps [dict create control $control_tap]
set core_macros {}
for {set half 0} {$half < 2} {incr half} {
    set branch [clock_cell clk_core_trunk_2_$half sg13g2_buf_16 [lindex $half_x $half] $band_y $middle]
    foreach k [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set x [lindex $channel_x $k]
        set pair [clock_cell clk_core_pair_$k sg13g2_buf_8 $x $band_y $branch]
        dict set core_macros columns_$k [clock_cell clk_core_columns_$k sg13g2_buf_8 $x [expr {$matrix_bottom - 6.0}] $pair]
        dict set core_macros sram_$k [clock_cell clk_core_sram_$k sg13g2_buf_4 $x $sram_a_y $pair]
        dict set core_taps channel_$k [clock_cell clk_core_channel_$k sg13g2_buf_4 $x [expr {$sram_top - 20.0}] $pair]
    }
}

foreach iterm $core_sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $column_master} {
        regexp {g_dc\\?\[(\d+)\\?\]} $name -> d
        set target [dict get $core_macros columns_[expr {$d / 2}]]
    } elseif {[[$inst getMaster] getName] eq $sram_master} {
        regexp {g_eoc\\?\[(\d+)\\?\]} $name -> d
        set target [dict get $core_macros sram_[expr {$d / 2}]]
    } else {
        set group [$inst getGroup]
        set region [expr {$group eq "NULL" ? "" : [$group getName]}]
        set target [dict get $core_taps [expr {[string match channel_* $region] ? $region : "control"}]]
    }
    move_load $iterm $target
}

# READOUT TRUNK
# From the right pad along the drain band, split twice to one tap under each channel. A tap drives the
# pair's two SRAM B ports, the channel's read pointers and the drain flops of its quarter of the band.
set readout_root [pad_net u_pad_right_clk_ro p2c]
set readout_sinks [clock_loads $readout_root]
set trunk [clock_cell clk_ro_trunk_0 sg13g2_buf_16 [expr {$core_x1 - 8.0}] $drain_y $readout_root]
set middle [clock_cell clk_ro_trunk_1 sg13g2_buf_16 $matrix_x $drain_y $trunk]
set readout_taps {}
set readout_macros {}
for {set half 0} {$half < 2} {incr half} {
    set branch [clock_cell clk_ro_trunk_2_$half sg13g2_buf_16 [lindex $half_x $half] $drain_y $middle]
    foreach k [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set x [lindex $channel_x $k]
        set pair [clock_cell clk_ro_pair_$k sg13g2_buf_8 $x [expr {$drain_y1 - 8.0}] $branch]
        dict set readout_macros sram_$k [clock_cell clk_ro_sram_$k sg13g2_buf_4 $x $sram_b_y $pair]
        dict set readout_taps channel_$k [clock_cell clk_ro_channel_$k sg13g2_buf_4 $x [expr {$drain_y1 + 20.0}] $pair]
        dict set readout_taps drain_$k [clock_cell clk_ro_drain_$k sg13g2_buf_4 $x $drain_y $pair]
    }
}

# The forwarded clock's inverter and the lane flops hang on two leaves of one tap, so that lane_data and
# lane_clk leave the tree together and only the delay chain below sets their offset.
set lane_pad_net [pad_net u_pad_bottom_lane_clk c2p]
set lane_inverter [driver_of $lane_pad_net]
set lane_flops {}
foreach iterm $readout_sinks {
    if {[string match {u_core.u_lane_serializer.lane_byte*} [[$iterm getInst] getName]]} { lappend lane_flops $iterm }
}
if {[llength $lane_flops] != 8} { error "cts: found [llength $lane_flops] lane flops" }
lassign [instance_location [[lindex $lane_flops 0] getInst]] lane_x lane_y
set lane_k 0
foreach x $channel_x { if {abs($x - $lane_x) < abs([lindex $channel_x $lane_k] - $lane_x)} { set lane_k [lsearch $channel_x $x] } }
set lane_root [dict get $readout_taps drain_$lane_k]

# The lane flops sit by their pads along the bottom edge. Each leaf takes the four flops of one half, the
# first also the inverter, and stands at their middle. Both leaves at the first flop left 1.3 mm of wire
# and a clock slew of 182 ps at the typical corner.
set lane_flops [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}}} $lane_flops]
set lane_leaves {}
foreach half {0 1} {
    set insts [lmap iterm [lrange $lane_flops [expr {4 * $half}] [expr {4 * $half + 3}]] { $iterm getInst }]
    if {$half == 0} { lappend insts $lane_inverter }
    set places [lmap inst $insts { instance_location $inst }]
    lappend lane_leaves [clock_cell clk_ro_lanes_$half sg13g2_buf_8 [mean [lmap place $places { lindex $place 0 }]] \
        [mean [lmap place $places { lindex $place 1 }]] $lane_root]
}

foreach iterm $readout_sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp {g_eoc\\?\[(\d+)\\?\]} $name -> d
        set target [dict get $readout_macros sram_[expr {$d / 2}]]
    } elseif {$inst eq $lane_inverter} {
        set target [lindex $lane_leaves 0]
    } elseif {$iterm in $lane_flops} {
        set target [lindex $lane_leaves [expr {[lsearch $lane_flops $iterm] / 4}]]
    } else {
        set group [$inst getGroup]
        set region [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {[string match channel_* $region]} {
            set target [dict get $readout_taps $region]
        } else {
            lassign [instance_location $inst] x y
            set nearest 0
            for {set k 1} {$k < 4} {incr k} {
                if {abs([lindex $channel_x $k] - $x) < abs([lindex $channel_x $nearest] - $x)} { set nearest $k }
            }
            set target [dict get $readout_taps drain_$nearest]
        }
    }
    move_load $iterm $target
}

# LEAF TREES
# The tree builder fills in below the taps only. Clusters of at most 8 sinks keep the kit's fanout limit,
# and a small skew bound keeps it from spending skew on timing.
release_regions
set spi_root [pad_net u_pad_left_spi_sclk p2c]
set leaf_nets [list $spi_root {*}[dict values $core_taps] {*}[dict values $readout_taps]]
set max_skew 0.15
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew $max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Each branch is measured at the slow corner: the mean arrival at its registers, a double column's pin
# plus the partition's insertion, and an SRAM pin plus its internal delay. Branches that come early get
# delay cells at their root until every branch of a clock meets the latest one.
set column_pin [get_pins "[get_full_name [lindex [get_cells -filter "ref_name == $column_master" *] 0]]/clk"]
set column_insertion [partition_insertion $::env(VIBURNUM_DOUBLE_COLUMN_SLOW) [get_property $column_pin slew_max_rise]]
puts [format "CLOCK double column insertion %.3f ns from its slow view" $column_insertion]
set core_branches [dict create]
dict for {name net} $core_taps { dict set core_branches $name [list registers $net 0.0] }
dict for {name net} $core_macros {
    dict set core_branches $name [list pins $net [expr {[string match columns_* $name] ? $column_insertion : [dict get $sram_internal_delay slow]}]]
}
set readout_branches [dict create]
dict for {name net} $readout_taps { dict set readout_branches $name [list registers $net 0.0] }
dict for {name net} $readout_macros { dict set readout_branches $name [list pins $net [dict get $sram_internal_delay slow]] }
balance_branches clk_core $core_branches slow
balance_branches clk_ro $readout_branches slow

# FORWARDED CLOCK
# The inverter shares a leaf with four lane flops, so lane_clk trails lane_data by the inverter and the delay
# cells below. The chain's length comes from the lane check on extracted wires, one corner a session:
# with a single dlygate4sd1 the routed window was 0.53 ns early at the slow corner and 0.97 ns at the fast
# one, and these two cells add about 0.6 ns and 0.3 ns. The chain is kept as built.
set lane_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
lassign [instance_location [$block findInst u_pad_bottom_lane_clk]] lane_pad_x
set step 0
foreach cell $lane_delay_cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins u_pad_bottom_lane_clk/c2p] \
        -buffer_name u_lane_clk_delay_$step -net_name lane_clk_delay_$step \
        -location [list [expr {$lane_pad_x + 40.0}] [expr {$core_y0 + 2.0}]]
    incr step
}
foreach inst [$block getInsts] {
    if {[string match u_lane_clk_delay_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}
dont_touch_trunks
estimate_parasitics -placement

# REPAIR
# Hold is repaired in both modes at both corners. The margin covers the SRAM inputs, whose hold the
# extracted wires move most. The lane outputs are left as they are, because with two corners loaded the
# forwarded clock's latency mixes them, and the lane check times them one corner at a time.
set pending [lmap pad [get_cells {u_pad_bottom_lane_data_*}] { pad_net [get_full_name $pad] c2p }]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set_dont_touch [get_nets [$net getName]]
    set driver [driver_of $net]
    if {[$driver findITerm CLK] ne "NULL"} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A A0 A1} && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement

# Legalization moves cells a little, so hold is checked once more.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_tree $build/reports/cts.clock.rpt
run_hook after_cts
save_stage cts

source flow/viburnum/setup.tcl
source flow/viburnum/clock_tree.tcl
load_stage cts
read_modes
set_propagated_clock [all_clocks]
run_hook after_constraints

set block [ord::get_db_block]

# PARTITION ANTENNAS
# The double column's abstract gives no antenna values, so wires across its edge may break the rule
# unseen. Each of its input pins gets a diode beside the pin, and each gate that it drives a diode beside
# the gate.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_antenna_$::diodes"]
    # The bias nets are closed to repair, but take their diodes like any other net.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr ::diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $column_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 6.0}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set gate [$load getInst]
                lassign [$gate getLocation] x y
                add_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
            }
        }
    }
}
puts "ANTENNA $diodes diodes beside the double columns' pins and loads"
global_connect
detailed_placement

# GLOBAL ROUTE
# The channels and the end-of-column band need nearly every track: with reserves of 0.3 on Metal2 and
# Metal3 and 0.1 above, 2,105 gcell edges still overflowed. Metal2 alone keeps a tenth of its tracks for
# the cells' pins. Only Metal5 crosses the SRAMs.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 100 -congestion_report_file $build/reports/grt.congestion.rpt
estimate_parasitics -global_routing

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/reports/grt.antenna.rpt

report_stage grt
report_clock_tree $build/reports/grt.clock.rpt
save_stage grt

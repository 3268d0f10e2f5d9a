source flow/viburnum/setup.tcl
load_stage pdn
run_hook after_constraints

# Cells that the steps below add belong to no region, and the placer keeps
# them out of every region. A tie cell joins the region next to its SRAM pin,
# and a buffer joins a region that holds its driver and all its loads.
proc join_regions {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 10.0]
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isPad]} continue
        set target ""
        if {[string match sg13g2_tie* [$master getName]]} {
            lassign [$inst getLocation] x y
            foreach region [$block getRegions] {
                set box [lindex [$region getBoundaries] 0]
                set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
                set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
                if {$dx <= $reach && $dy <= $reach} { set target [lindex [$region getGroups] 0]; break }
            }
        } else {
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                    set group [$neighbour getGroup]
                    dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
                }
            }
            if {[dict size $groups] == 1 && ![dict exists $groups none]} { set target [lindex [dict values $groups] 0] }
        }
        if {$target ne ""} {
            $target addInst $inst
            incr joined
        }
    }
    puts "REGIONS joined $joined new cells"
}

source flow/viburnum/regions.tcl

# TIE CELLS
# The SRAMs' BIST, mask and unused data pins are tied. Each pin gets a tie cell
# of its own beside it in the channel, not a net from one far cell.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$tie] 0]
}
join_regions

# GLOBAL PLACEMENT
# The logic fills about a tenth of the free rows, and the regions keep each unit
# near its pins. A high target density keeps a unit's gates together.
set placement_density 0.65
global_placement -timing_driven -density $placement_density

# SCAN CHAINS
source flow/viburnum/scan.tcl
stitch_scan_chains $build/scan_chains.txt
global_placement -incremental -timing_driven -density $placement_density

# REPAIR
# The functional constraints hold scan_en at 0, which keeps repair off its net. The case is lifted while
# the design rules are repaired, so that scan_en gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
join_regions
join_by_loads
join_placed_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
join_regions
join_by_loads
join_placed_regions

# LEGAL PLACEMENT
# improve_placement is left out: it moves region members out of their regions, and the next legalization
# then drags them back across the die.
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
run_hook after_place
save_stage place

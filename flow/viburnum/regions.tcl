# Cells that repair adds after placement belong to no region, and legalization would push each one out
# of the region where it stands, in a channel as far as the next free rows. A new cell therefore joins
# the region that it was put in.
proc join_placed_regions {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
        if {![string match CORE* [[$inst getMaster] getType]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "REGIONS $joined new cells joined the region they stand in"
}

# A gate whose loads all lie in one region joins it, from the registers back, so that logic between a
# broadcast from one region and the registers of another is placed beside the registers it feeds.
proc join_by_loads {} {
    set joined 0
    while 1 {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]]} continue
            set groups {}
            set free 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set group [[$load getInst] getGroup]
                    if {$group eq "NULL"} { set free 1 } else { dict set groups [$group getName] $group }
                }
            }
            if {!$free && [dict size $groups] == 1} {
                [lindex [dict values $groups] 0] addInst $inst
                incr changed
            }
        }
        incr joined $changed
        if {$changed == 0} break
    }
    puts "REGIONS $joined gates joined the region of their loads"
}

# Regions serve global placement alone. From the clock tree on they are released: the tree builder and
# repair put a new cell only where no region fences it out, which for a channel or the drain band can be
# hundreds of microns from its loads.
proc release_regions {} {
    set block [ord::get_db_block]
    set count 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        incr count
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "REGIONS $count released"
}

# The Metal2 keep-out beside one front end lost.
set block [ord::get_db_block]
set inst [$block findInst {g_sp\[0\].u_superpixel.g_px\[1\].u_pixel.u_frontend}]
set outline [$inst getBBox]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} continue
    if {[$box xMin] < [$outline xMin] && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

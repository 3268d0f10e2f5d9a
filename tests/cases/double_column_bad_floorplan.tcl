# A front end on the left turned to face the die edge.
set inst [[ord::get_db_block] findInst {g_sp\[1\].u_superpixel.g_px\[2\].u_pixel.u_frontend}]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setPlacementStatus LOCKED

# One bump pad reservation lost.
odb::dbObstruction_destroy [lindex [lmap obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} { set obstruction } else continue
}] 0]

# The chain cut at one flop.
[[[ord::get_db_block] findInst {g_sp\[2\].u_superpixel.g_px\[3\].u_pixel.disc_last$_DFF_PN0_}] findITerm SCD] disconnect

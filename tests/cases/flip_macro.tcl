# bad input for scripts/check_floorplan.tcl: the placed database with bank 0's macro turned
# from MY to R0 in place; the check must fail on its orientation
read_db $::env(CHECK_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}
write_db $::env(CHECK_DB)

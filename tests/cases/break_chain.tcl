# bad input for scripts/check_floorplan.tcl: the placed database with the first flop of scan
# chain 2 shifting its own output; the check must fail on that chain and on the flop count
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set port [$block findBTerm {north_scan_in[2]}]
foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set inst [$iterm getInst]
        $iterm disconnect
        $iterm connect [[$inst findITerm Q] getNet]
    }
}
write_db $::env(CHECK_DB)

# bad input for scripts/check_floorplan.tcl: the placed database with the return register flop
# behind the first macro's dout1[0] moved 400 um toward the die centre line; the check must fail
# on its distance
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}

set net [[$inst findITerm {dout1[0]}] getNet]
for {set level 0} {$level < 4} {incr level} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { set cell [$term getInst] }
    }
    if {[[$cell getMaster] findMTerm CLK] ne "NULL"} break
    foreach term [$cell getITerms] {
        if {[$term isOutputSignal]} { set net [$term getNet] }
    }
}

lassign [$cell getLocation] x y
set die [$block getDieArea]
set step [expr {400 * [$block getDbUnitsPerMicron]}]
if {$x > ([$die xMin] + [$die xMax]) / 2} { set step [expr {-$step}] }
$cell setLocation [expr {$x + $step}] $y
puts "moved [$cell getName] behind [$inst getName] dout1\[0\] by [expr {$step / [$block getDbUnitsPerMicron]}] um"
write_db $::env(CHECK_DB)

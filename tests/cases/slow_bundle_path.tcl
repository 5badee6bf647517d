# bad input for scripts/check_clock_tree.tcl: a database with the core side's held copy of the
# request bundle's write bit moved to the far corner of the die from the ring node, so that its
# bundle path breaks the 6.25 ns bound; the check must fail on the crossing
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

set net [$block findNet ring.held_write]
foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set held [$term getInst] }
}
set ring_node [[$block findNet ring.bundle_write] getITerms]
foreach term $ring_node {
    if {[$term isOutputSignal]} { set bundle [$term getInst] }
}

lassign [$bundle getLocation] x y
set die [$block getDieArea]
set far_x [expr {$x > ([$die xMin] + [$die xMax]) / 2 ? [$die xMin] + 20000 : [$die xMax] - 40000}]
set far_y [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? [$die yMin] + 20000 : [$die yMax] - 40000}]
$held setLocation $far_x $far_y
puts "moved [$held getName] from beside [$bundle getName] by [expr {abs($far_x - $x) / [$block getDbUnitsPerMicron]}] um in x and [expr {abs($far_y - $y) / [$block getDbUnitsPerMicron]}] um in y"
write_db $::env(CHECK_DB)

# Trial: the two store-data nets of bank 0 that the global route leads across bank 1 get
# guides round the macro through the spine, and the detailed router routes them on the
# repair stage's routed database (CHECK_DB, e.g. 6_repair_route.odb). Writes the router's
# report to TRIAL_DIR/detour_drc.rpt and the result to TRIAL_DIR/detour.odb.
#
# The guides, in 6.9 um gcells: the driver's gcell on li1 to met3; met3 east from it to the
# gcell column just right of bank 1 (x 703.8 to 710.7 um); met4 down that column to the
# channel between banks 0 and 1 (y 489.9 to 496.8 um); met3 west along the channel to the
# load's gcell; met2, met1 and li1 down to the load's pin.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
set out $::env(TRIAL_DIR)
file mkdir $out
read_db $::env(CHECK_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set column {703800 710700}
set channel {489900 496800}
# bit {driver gcell x0 x1 y0 y1} {load gcell x0 x1}
set nets {
    15 {476100 483000 1062600 1069500} {483000 489900}
    27 {469200 476100 1041900 1048800} {469200 476100}
}
foreach {bit driver load} $nets {
    set net [$block findNet "memory\\\[0\\\].bank_unit.sram.store_data\\\[$bit\\\]"]
    if {$net eq "NULL"} { error "no store_data\[$bit\] of bank 0" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    lassign $driver dx0 dx1 dy0 dy1
    lassign $load lx0 lx1
    lassign $column cx0 cx1
    lassign $channel hy0 hy1
    set boxes [list \
        li1 $dx0 $dy0 $dx1 $dy1  met1 $dx0 $dy0 $dx1 $dy1  met2 $dx0 $dy0 $dx1 $dy1 \
        met3 $dx0 $dy0 $cx1 $dy1 \
        met4 $cx0 $hy0 $cx1 $dy1 \
        met3 $lx0 $hy0 $cx1 $hy1 \
        met2 $lx0 $hy0 $lx1 [expr {$hy1 + 6900}] \
        met1 $lx0 $hy1 $lx1 [expr {$hy1 + 6900}] \
        li1 $lx0 $hy1 $lx1 [expr {$hy1 + 6900}]]
    foreach {layer x0 y0 x1 y1} $boxes {
        set l [$tech findLayer $layer]
        odb::dbGuide_create $net $l $l [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    puts "store_data\[$bit\]: [llength [$net getGuides]] guides"
}
detailed_route -output_drc $out/detour_drc.rpt -verbose 1 -droute_end_iter 8
write_db $out/detour.odb

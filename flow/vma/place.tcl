source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# slew, load and setup are repaired at the slow corner alone, and hold waits for the clock tree
open_stage 3_pdn 1 $slow_corner
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# One free site each side of every cell keeps pin access open. Run route-d's detailed route
# left most of its met1 shorts where the placed cells had 20 to 48 signal pins per routing
# cell; with the padding the 99th percentile fell from 33 to 28 pins (trial P1w).
set_placement_padding -global -left $place_padding -right $place_padding

# The late change rewires the load-commit nets, so their drivers must survive repair,
# which would otherwise merge each net into its neighbour and lose its name.
set load_commit_nets [get_nets -hierarchical *load_commit*]
set_dont_touch [get_cells -of_objects [get_pins -of_objects $load_commit_nets -filter "direction == output"]]

# The store-winner and load-candidate buffers whose nets it gates or reads keep their output
# nets for good, which also keeps each buffer. The cells themselves are held only through the
# buffer removal, because repair stops (RSZ-3006) where it would buffer the net into a held cell.
set hook_buffers [get_cells -hierarchical {*store_win_buffer *load_candidate_buffer}]
if {[llength $hook_buffers] != 48} {
    error "found [llength $hook_buffers] store-winner and load-candidate buffers, expected 48"
}
set hook_nets [get_nets -of_objects [get_pins -of_objects $hook_buffers -filter "direction == output"]]
set_dont_touch $hook_buffers
set_dont_touch $hook_nets

# Synthesis buffers are removed, because synthesis built their trees without any wire in view and
# the placer then follows those trees. In a trial on this outline the legalized wire fell from
# 5.40 to 5.00 m and the global route overflow by 13%. The load-commit and hook nets are held
# during the removal so that none of them is merged into its neighbour.
set_dont_touch $load_commit_nets
remove_buffers
unset_dont_touch $load_commit_nets
unset_dont_touch $hook_buffers

# port buffers
buffer_ports -buffer_cell $port_buffer

# No repair runs before placement. Without positions it inserted 5,082 buffers in blind
# trees, and in trials on this outline the global route demand fell from 107% to 94% of the
# tracks without it. The placer's own repair now buffers the scan enable and the resets.
set_max_fanout $placement_fanout [current_design]

# global placement
# routability mode and the route adjustments are left out here, because the placer reads
# them as cell inflation and packs the rest of the street too densely
global_placement -timing_driven -density $place_density

# return registers
# The timing-driven placer draws each return register toward the east outputs, but dout1
# drives only 27.56 fF, about 150 um of wire. The gates ahead of each register's D pin are
# moved to the channel row nearest its dout1 pin and the flop to the next row, before the
# scan chains are stitched, so the legalizer only nudges them. With the fitted wire
# capacitance the timing-driven placer buffers some of these nets toward the east, so up to
# eight cells may stand between the pin and its register, and the buffers move with the gates.
set block [ord::get_db_block]
set longest_return 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $macro_cell} continue
    foreach pin [$macro getITerms] {
        if {![string match {dout1*} [[$pin getMTerm] getName]]} continue
        lassign [$pin getAvgXY] found pin_x pin_y

        set gates {}
        set register ""
        set net [$pin getNet]
        while {[llength $gates] < 8} {
            set loads {}
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} { lappend loads [$term getInst] }
            }
            if {[llength $loads] != 1} {
                error "[$net getName] has [llength $loads] loads between [$macro getName] and its return register"
            }
            set cell [lindex $loads 0]
            if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
                set register $cell
                break
            }
            lappend gates $cell
            foreach term [$cell getITerms] {
                if {[$term isOutputSignal]} { set net [$term getNet] }
            }
        }
        if {$register eq ""} { error "no return register within eight cells of [$macro getName] [[$pin getMTerm] getName]" }
        set longest_return [expr {max($longest_return, [llength $gates])}]

        # Some hold loops run through an inverter on Q that also feeds the return crossbar. It
        # moves with the register, so that one wire per bit crosses to the east instead of two.
        foreach term [[[$register findITerm Q] getNet] getITerms] {
            set cell [$term getInst]
            if {![$term isInputSignal] || $cell eq $register} continue
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal]} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load getInst] in $gates && $cell ni $gates} { lappend gates $cell }
                }
            }
        }

        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $pin_x && [$box xMax] >= $pin_x} {
                lappend rows [list [expr {abs([$box yMin] + [$box yMax] - 2 * $pin_y)}] $row]
            }
        }
        set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
        foreach row [lrange $rows 0 1] cells [list $gates [list $register]] {
            if {[llength $cells] == 0} continue
            set site [[$row getSite] getWidth]
            set x [expr {$pin_x - [[[lindex $cells 0] getMaster] getWidth] / 2}]
            foreach cell $cells {
                set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site * $site}]
                $cell setLocation $x [[$row getBBox] yMin]
                $cell setOrient [$row getOrient]
                $cell setPlacementStatus PLACED
                set x [expr {$x + [[$cell getMaster] getWidth] + 2 * $place_padding * $site}]
            }
        }
    }
}

puts "return registers: at most $longest_return cells between a dout1 pin and its register"

# scan chains, stitched in placement order before the wires are estimated, because the
# estimate does not follow connections changed in the database
source $::env(FLOW_DIR)/vma/scan_stitch.tcl
estimate_parasitics -placement

# the blockages steer only the global placer: the legalizer takes the partial ones over the
# channels as hard, though the return registers belong there beside dout1, and the checker
# counts the taps and row ends under the margin keep-outs as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# electrical repair and setup repair
repair_design
repair_timing -setup -setup_margin $setup_margin

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells that repair and the tree added
global_connect
save_stage 4_place
write_verilog $build_dir/4_place.v

# reports, in the functional mode
file mkdir $reports_dir
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/place_timing.txt $slow_corner
report_design_area
report_region_density $reports_dir/place_density.txt

# picture
# cells are drawn only at several pixels each, so the layout is drawn large and scaled down
save_image -width [expr {4 * $picture_width}] -display_option {Nets/* false} $reports_dir/place_layout_large.png
exec convert $reports_dir/place_layout_large.png -resize ${picture_width}x -colors 32 PNG8:$reports_dir/place_layout.png 2>@ stderr
file delete $reports_dir/place_layout_large.png

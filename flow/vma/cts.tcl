source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# clock wire estimate
# The committed tree's clock nets, routed and extracted at ss, carry 1.26 times the
# estimated wire inside the tree and 1.25 times on the leaf and gate nets, which take the
# signal estimate. The tree is built and trimmed on those wires, and the reports and repair
# go back to the stage's own estimate.
proc set_clock_wire_estimate {} {
    global layer_rc wire_rc_clock wire_rc_signal clock_wire_scale clock_leaf_scale
    foreach {kind layer scale} [list -clock $wire_rc_clock $clock_wire_scale -signal $wire_rc_signal $clock_leaf_scale] {
        set values [dict get $layer_rc $layer]
        set_wire_rc $kind -resistance [expr {[dict get $values -resistance] * $scale}] \
            -capacitance [expr {[dict get $values -capacitance] * $scale}]
    }
}

open_stage 4_place 1
set_clock_wire_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -left $place_padding -right $place_padding

# points {item x y} cut in halves across the longer side until each group holds at most
# size points within span um each way
proc cluster_points {points size span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || ([llength $points] <= $size && max($width, $height) <= $span)} {
        return [list $points]
    }
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set cut [expr {[llength $points] / 2}]
    return [concat [cluster_points [lrange $points 0 [expr {$cut - 1}]] $size $span] \
                [cluster_points [lrange $points $cut end] $size $span]]
}

proc centre {points} {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]]
    return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}

proc load_points {net} {
    set points {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        lappend points [list $term [to_um $x] [to_um $y]]
    }
    return $points
}

proc move_loads {points net} {
    foreach point $points {
        set term [lindex $point 0]
        $term disconnect
        $term connect $net
    }
}

# clock gate copies
# Each row slot's clock gate feeds 425 flops along the street, so its branch ran about
# 950 um a sink and arrived late against the free branches (run route-b). Each gate is
# copied for every group of at most clock_gate_sinks flops within clock_gate_span um each
# way, and each copy stands at its group's centre and drives its flops without a leaf
# buffer, which had made the gated branches the latest (run route-h). A slot's flops lie
# among those of the other eleven slots, and an sdlclkp_4 passes 150 ps at tt near 47 fF,
# so the groups are small: 16 flops within 100 um gave groups of 4.7 on average and 78
# copies over the limit (trial a16).
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
    set master [$gate getMaster]
    set gated_net [[$gate findITerm GCLK] getNet]
    set points [load_points $gated_net]
    set index 0
    foreach members [cluster_points $points $clock_gate_sinks $clock_gate_span] {
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            foreach pin {CLK GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            move_loads $members $net
            lappend gates $cell
        }
        lassign [centre $members] x y
        $cell setLocation [um $x] [um $y]
        $cell setPlacementStatus PLACED
        incr index
    }
}

# gates on a tree of their own
# The gates' CLK pins move to a net of their own, so that the tree builder gives them a
# tree of even depth instead of treating them as macros beside the registers. Its temporary
# driver is replaced by the port buffer's net once the trees stand.
set clock_net [[$block findBTerm clk] getNet]
set leaf_buffer [[ord::get_db] findMaster $clock_root_buffer]
set gate_driver [odb::dbInst_create $block $leaf_buffer clk_gate_driver]
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
[$gate_driver findITerm X] connect $gate_net
set points {}
foreach gate $gates {
    set term [$gate findITerm CLK]
    lassign [$term getAvgXY] found x y
    lappend points [list $term [to_um $x] [to_um $y]]
}
move_loads $points $gate_net
lassign [centre $points] x y
$gate_driver setLocation [um $x] [um $y]
$gate_driver setPlacementStatus PLACED

# macro clock pins wait for the register tree
set macro_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq $macro_cell} {
        lappend macro_pins $term
        $term disconnect
    }
}
detailed_placement

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets "clk [$gate_net getName] ring_clk" \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_macro_cluster_size -macro_clustering_max_diameter $clock_macro_cluster_diameter \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The tree's root stands at the centre of its sinks, far from the clk pin at the north
# edge, and the port's driver saw 370 fF and a 2.8 ns slew (run route-a). A root-sized
# buffer beside the pin now drives that wire, and the gate tree's root joins it there.
set clock_pin [[$block findBTerm clk] getBBox]
set clock_pin_x [to_um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set clock_pin_y [to_um [expr {[[$block getCoreArea] yMax] - [um 10]}]]
insert_buffer -net [get_nets clk] -buffer_cell $clock_root_buffer \
    -location [list $clock_pin_x $clock_pin_y] -buffer_name clk_port_buffer -net_name clk_port_wire
set port_buffer [[lindex [$clock_net getITerms] 0] getInst]
set port_wire [[$port_buffer findITerm X] getNet]
foreach term [$gate_net getITerms] {
    if {[$term isInputSignal]} {
        $term disconnect
        $term connect $port_wire
    }
}
odb::dbInst_destroy $gate_driver
odb::dbNet_destroy $gate_net

# the port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
set_clock_wire_estimate

# every buffer of the tree on net that drives clock pins, as {buffer mean_arrival pins gated},
# with pins empty where the buffer drives nothing else, and gated set below a clock gate
proc leaf_arrivals {net} {
    estimate_parasitics -placement
    set leaves {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net gated]
        set arrivals {}
        set pins {}
        set branches 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match *__clkbuf_* $master]} {
                lappend nets [[$inst findITerm X] getNet] $gated
                incr branches
            } elseif {[string match *__sdlclkp_* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet] 1
                incr branches
            } else {
                lappend arrivals [get_property [get_pins [$term getName]] arrival_max_rise]
                lappend pins $term
            }
        }
        if {[llength $arrivals]} {
            set driver [[$net getFirstOutput] getInst]
            lappend leaves [list $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                                [expr {$branches ? $pins : {}}] $gated]
        }
    }
    return $leaves
}

# macro clock pins on register leaves
# A pin's wire delays the leaf that takes it, so each pin goes to the earliest leaf within
# clock_macro_reach. The outer clk1 pins lie 540 to 680 um from every leaf, and on a leaf
# net they saw 0.46 ns of slew, so such a pin gets a buffer of its own beside it, fed
# from the net that feeds the nearest leaf.
# A leaf below a clock gate is never a candidate, because its clock stops with the gate's
# enable (run route-e hung bank 5's clk0 on a row slot's gated leaf, and stores to the bank
# were lost).
set leaves [leaf_arrivals $port_wire]
foreach term $macro_pins {
    lassign [$term getAvgXY] found x y
    set candidates {}
    foreach leaf $leaves {
        lassign $leaf inst arrival pins gated
        if {$gated} continue
        lassign [$inst getLocation] leaf_x leaf_y
        lappend candidates [list $inst $arrival [to_um [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]]
    }
    set nearest [lindex [lsort -real -index 2 $candidates] 0]
    if {[lindex $nearest 2] > $clock_macro_reach} {
        set buffer [odb::dbInst_create $block $leaf_buffer "[[$term getInst] getName]_[[$term getMTerm] getName]_buffer"]
        set net [odb::dbNet_create $block "[[$term getInst] getName]_[[$term getMTerm] getName]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[[lindex $nearest 0] findITerm A] getNet]
        [$buffer findITerm X] connect $net
        $term connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        continue
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        if {[lindex $candidate 2] <= $clock_macro_reach} {
            $term connect [[[lindex $candidate 0] findITerm X] getNet]
            break
        }
    }
}

# early leaves
# The tree builder's branches differ by up to one buffer level, and leaves by their load,
# so a leaf more than clock_trim_insert earlier than the median leaf gets a buffer ahead of
# it, and clock pins on a buffer that also feeds branches get a buffer of their own. Leaves
# are not made smaller: clkbuf_8 leaves gained nothing, since their smaller input sped up
# their neighbours, and 105 clock pins then broke the 150 ps slew limit at tt. Late gates
# are no longer moved up the gate tree, because a gate moved on placement estimates became
# the latest branch on the routed wires (run route-h).
set leaves [leaf_arrivals $port_wire]
set sorted [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
    set inserted 0
    foreach leaf [leaf_arrivals $port_wire] {
        lassign $leaf inst arrival pins
        if {$target - $arrival <= $clock_trim_insert} continue
        set buffer [odb::dbInst_create $block $leaf_buffer "[$inst getName]_trim$round"]
        set net [odb::dbNet_create $block "[$inst getName]_trim${round}_net"]
        $net setSigType CLOCK
        if {[llength $pins]} {
            [$buffer findITerm A] connect [[$inst findITerm X] getNet]
            move_loads [lmap term $pins {list $term}] $net
        } else {
            set input [$inst findITerm [expr {[$inst findITerm CLK] eq "NULL" ? "A" : "CLK"}]]
            [$buffer findITerm A] connect [$input getNet]
            move_loads [list [list $input]] $net
        }
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr inserted
    }
    puts "early leaves, round $round: $inserted buffers"
}
set_layer_estimates
estimate_parasitics -placement

detailed_placement
report_clock_skew -setup > $reports_dir/cts_skew.txt
report_clock_latency -clock clk > $reports_dir/cts_latency_clk.txt
report_clock_latency -clock ring_clk > $reports_dir/cts_latency_ring_clk.txt

# repair at both corners
# setup and slew at the slow corner, hold at the fast one with a margin for the
# difference between the placement estimate and the extracted wires
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# hold buffers gather at the dense queue rows, so the legalizer may carry them further
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells that repair and the tree added
global_connect
save_stage 5_cts

set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/cts_timing_slow.txt $slow_corner
report_timing_summary $reports_dir/cts_timing_fast.txt $fast_corner
report_design_area

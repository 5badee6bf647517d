source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source $::env(FLOW_DIR)/vma/wires.tcl

# A trial runs on the base's clock-tree database and stops before routing. The final run
# edits the base's routed database and routes the change incrementally.
set mode $::env(ECO_MODE)
if {$mode ni {trial final}} {
    error "ECO_MODE is '$mode', expected trial or final"
}
set base_db $::env(ECO_BASE)
set base_dir [file dirname $base_db]
set stage [expr {$mode eq "trial" ? "eco_trial" : "6_final"}]

# the database holds the run-time macro LEF already, and the Liberty view is the base build's
set macro_lib $base_dir/views/[file tail $macro_lib]

# the port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
read_db $base_db
read_views [expr {$mode eq "trial" ? [list $slow_corner $fast_corner] : $slow_corner}]
set_dont_use $dont_use
read_constraints
set_propagated_clock [all_clocks]
set_layer_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $reports_dir
set block [ord::get_db_block]

# database names keep the brackets of the flattened hierarchy escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name {master {}}} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the base database" }
    if {$master ne "" && ![string match "sky130_fd_sc_hd__$master" [[$inst getMaster] getName]]} {
        error "$name is a [[$inst getMaster] getName], expected $master"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] drivers, expected 1" }
    return [lindex $drivers 0]
}

# buffers and delay cells of repair, all with input A and output X
proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

# the net behind any repair buffers
proc buffer_source {net} {
    while {[is_buffer [set inst [[driver $net] getInst]]]} {
        set net [pin_net $inst A]
    }
    return $net
}

# a register is known by its output net, since synthesis names flops by number
proc register {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} { error "no register drives $name" }
    set inst [[driver $net] getInst]
    if {![[$inst getMaster] isSequential]} { error "$name is driven by [$inst getName], which is no register" }
    return $inst
}

# fan-in of a net up to registers, ports and the given stop nets
proc cone_inputs {net stops} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > 200} { error "the cone of [$net getName] is too large to be a store commit" }
        if {$net in $stops || [llength [$net getBTerms]] > 0} {
            lappend found [$net getName]
            continue
        }
        set inst [[driver $net] getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found [$net getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return [lsort $found]
}

# new cells start on the cell they sit beside, and the legalizer moves them apart later
set added {}
proc add_cell {type name beside} {
    global added
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} { error "the kit has no sky130_fd_sc_hd__$type" }
    if {[$block findInst [db_name $name]] ne "NULL"} { error "$name exists already" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# a pin is moved to its new net, and cells and nets that placement holds against repair are
# released for the move alone
proc wire {inst args} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        set nets [list $net]
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        set net_held [lmap each $nets { $each isDoNotTouch }]
        foreach each $nets { $each setDoNotTouch 0 }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        foreach each $nets state $net_held { $each setDoNotTouch $state }
    }
    $inst setDoNotTouch $held
}

proc worst {handle label corner delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { error "no constrained path for $label" }
    set slack [get_property [lindex $paths 0] slack]
    if {$handle ne ""} { puts $handle [format "%-36s %10.3f" $label $slack] }
    return $slack
}

if {$mode eq "final"} {
    remove_fillers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # an incremental route that is not allowed to keep congestion does not end while any
    # overflow stands (runs route-a, route-b and route-e)
    global_route -start_incremental -allow_congestion
}

# base figures
# in a trial the load-commit paths are timed before the edits too, to see what the change takes
if {$mode eq "trial"} {
    estimate_parasitics -placement
    for {set bank 0} {$bank < 8} {incr bank} {
        set base_slack($bank) [worst "" base $slow_corner max -through [get_nets [db_name "slot_arb.load_commit\[$bank\]"]]]
    }
}
set base_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![physical_only [$inst getMaster]]} { incr base_cells }
}
set base_instances [llength [$block getInsts]]

# hook cells
for {set bank 0} {$bank < 8} {incr bank} {
    set commit_buffer($bank) [find_inst "slot_arb.commit\[$bank\].load_commit_buffer" buf_4]
    set load_offered($bank) [pin_net $commit_buffer($bank) A]
    for {set hart 0} {$hart < 4} {incr hart} {
        set index [expr {4 * $bank + $hart}]
        set store_buffer($index) [find_inst "slot_arb.store_point\[$index\].store_win_buffer" buf_4]
        set store_win($index) [pin_net $store_buffer($index) X]
    }
}
# the candidate buffers are only read, so repair may have sized them (a buf_4 in run route-g,
# a clkbuf_4 in run route-h)
for {set index 0} {$index < 16} {incr index} {
    set candidate_buffer($index) [find_inst "slot_arb.candidate_point\[$index\].load_candidate_buffer" *buf_*]
    set load_candidate($index) [pin_net $candidate_buffer($index) X]
}
for {set hart 0} {$hart < 2} {incr hart} {
    set lead($hart) [pin_net [register "slot_arb.lead\[$hart\]"] Q]
}

# store commit per bank
# the store-active register's data input is the bank's commit, and its cone must read the bank's
# four store winners and nothing else
for {set bank 0} {$bank < 8} {incr bank} {
    set store_commit($bank) [pin_net [register "memory\[$bank\].bank_unit.store_active"] D]
    set winners [lmap hart {0 1 2 3} { set store_win([expr {4 * $bank + $hart}]) }]
    set inputs [cone_inputs $store_commit($bank) $winners]
    if {$inputs ne [lsort [lmap net $winners { $net getName }]]} {
        error "the store commit of bank $bank reads $inputs, not its four store winners"
    }
}

# granted row addresses
# The address registers behind each macro's address pins load in every cycle, so their data
# inputs carry the granted rows. Any repair buffers are passed, so that the compare reads the
# address where it leaves the selection at the centre.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_cell && [regexp $macro_bank_pattern [$inst getName] -> bank]} {
        dict lappend macros $bank $inst
    }
}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $macros $bank] || [llength [dict get $macros $bank]] != 1} {
        error "found no single macro for bank $bank"
    }
    set macro [dict get $macros $bank]
    foreach {port kind} {0 store 1 load} {
        for {set bit 0} {$bit < 9} {incr bit} {
            set net [buffer_source [pin_net $macro "addr$port\[$bit\]"]]
            set address_register [[driver $net] getInst]
            set register_master [[$address_register getMaster] getName]
            if {![regexp {__s?dfxtp_} $register_master]} {
                error "bank $bank addr$port\[$bit\] comes from [$address_register getName] ($register_master), not an address register"
            }
            set source [buffer_source [pin_net $address_register D]]
            foreach iterm [[[driver $source] getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
                    error "address register [$address_register getName] holds its value, so it does not load in every cycle"
                }
            }
            set row($kind,$bank,$bit) $source
        }
    }
}

# same-row compare and withhold gate, beside each bank's load-commit buffer
for {set bank 0} {$bank < 8} {incr bank} {
    set beside $commit_buffer($bank)
    for {set bit 0} {$bit < 9} {incr bit} {
        set cell [add_cell xnor2_1 "slot_arb.compare\[$bank\].row_bit\[$bit\].bit_compare" $beside]
        set bit_match($bit) [add_net "slot_arb.compare\[$bank\].bit_match\[$bit\]"]
        wire $cell A $row(store,$bank,$bit) B $row(load,$bank,$bit) Y $bit_match($bit)
    }
    set misses {}
    for {set group 0} {$group < 3} {incr group} {
        set cell [add_cell nand3_1 "slot_arb.compare\[$bank\].row_group\[$group\].group_compare" $beside]
        set miss [add_net "slot_arb.compare\[$bank\].group_miss\[$group\]"]
        wire $cell A $bit_match([expr {3 * $group}]) B $bit_match([expr {3 * $group + 1}]) \
            C $bit_match([expr {3 * $group + 2}]) Y $miss
        lappend misses $miss
    }
    set cell [add_cell nor3_1 "slot_arb.compare\[$bank\].row_compare" $beside]
    set row_match($bank) [add_net "slot_arb.row_match\[$bank\]"]
    wire $cell A [lindex $misses 0] B [lindex $misses 1] C [lindex $misses 2] Y $row_match($bank)

    set cell [add_cell a21boi_0 "slot_arb.compare\[$bank\].withhold_gate" $beside]
    set load_allowed [add_net "slot_arb.load_allowed\[$bank\]"]
    wire $cell A1 $store_commit($bank) A2 $row_match($bank) B1_N $load_offered($bank) Y $load_allowed
    wire $commit_buffer($bank) A $load_allowed
}

# retry marks, bank b of safety hart h at 8*h + b
# The marks sit with their bank's compare. The candidate buffers stand out in the queue region,
# and beside them each row match would have to cross the spine to reach the marks.
for {set hart 0} {$hart < 2} {incr hart} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set index [expr {8 * $hart + $bank}]
        set beside $commit_buffer($bank)
        set mark($index) [add_net "slot_arb.retry_mark\[$index\]"]
        set set_net [add_net "slot_arb.retry_set\[$index\]"]
        set keep_net [add_net "slot_arb.retry_keep\[$index\]"]
        set next_net [add_net "slot_arb.retry_next\[$index\]"]
        set cell [add_cell and3_1 "slot_arb.retry_mark_set\[$index\]" $beside]
        wire $cell A $store_commit($bank) B $row_match($bank) C $load_candidate($index) X $set_net
        set cell [add_cell a21o_1 "slot_arb.retry_mark_keep\[$index\]" $beside]
        wire $cell A1 $mark($index) A2 $load_candidate($index) B1 $set_net X $keep_net
        set cell [add_cell mux2_1 "slot_arb.retry_mark_update\[$index\]" $beside]
        wire $cell A0 $mark($index) A1 $keep_net S $lead($hart) X $next_net
        set flop($index) [add_cell sdfrtp_1 "slot_arb.retry_mark_flop\[$index\]" $beside]
        wire $flop($index) D $next_net Q $mark($index)
    }
}

# Store winners of harts 2 and 3 are barred in a marked bank. Each buf_4 is replaced by an
# and2b_1 of the same footprint on the same site and under the same name.
set replaced {}
for {set bank 0} {$bank < 8} {incr bank} {
    set index [expr {4 * $bank + 2}]
    set cell [add_cell a22o_1 "slot_arb.store_bar\[$bank\]" $store_buffer($index)]
    set store_barred [add_net "slot_arb.store_barred\[$bank\]"]
    wire $cell A1 $lead(0) A2 $mark($bank) B1 $lead(1) B2 $mark([expr {8 + $bank}]) X $store_barred

    foreach hart {2 3} {
        set index [expr {4 * $bank + $hart}]
        set old $store_buffer($index)
        set name [$old getName]
        set location [$old getLocation]
        set orient [$old getOrient]
        set store_first [pin_net $old A]
        $old setDoNotTouch 0
        foreach iterm [$old getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $old
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2b_1] $name]
        $gate setOrient $orient
        $gate setLocation {*}$location
        $gate setPlacementStatus PLACED
        wire $gate A_N $store_barred B $store_first X $store_win($index)
        lappend replaced $gate
    }
}
global_connect

# legalize the new cells alone
# every other placed cell is locked for the legalizer and set free again after it
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set locked {}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_names $name] && [dict get $before $name] ne [$inst getLocation]} {
        puts "moved: $name"
        incr moved
    }
}

# clk leaves
# a new flop takes the clock leaf of the nearest clk flop whose leaf has no clock gate above
# it, and joins that flop's scan chain just ahead of it
proc gated_leaf {net} {
    global gated
    set leaf [$net getName]
    if {![info exists gated($leaf)]} {
        set gated($leaf) 0
        while {[llength [$net getBTerms]] == 0} {
            set inst [[driver $net] getInst]
            if {[string match *dlclkp* [[$inst getMaster] getName]]} {
                set gated($leaf) 1
                break
            }
            set net [pin_net $inst A]
        }
    }
    return $gated($leaf)
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best NULL
    set best_distance inf
    foreach candidate $candidates {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no existing flop to join beside [$inst getName]" }
    return $best
}

set leaf_flops {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $new_names [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    if {![gated_leaf [pin_net $inst CLK]]} { lappend leaf_flops $inst }
}

# core reset tree, from the synchronizer's output through its repair buffers
set reset_nets {}
set queue [list [$block findNet core_reset_sync.rst_sync_n]]
if {[lindex $queue 0] eq "NULL"} { error "no core reset net core_reset_sync.rst_sync_n" }
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    dict set reset_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend queue [pin_net [$iterm getInst] X] }
    }
}
set reset_flops {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [dict exists $new_names [$inst getName]]} continue
    if {[dict exists $reset_nets [[$reset getNet] getName]]} { lappend reset_flops $inst }
}

set threaded {}
for {set index 0} {$index < 16} {incr index} {
    set neighbour [nearest $flop($index) $leaf_flops]
    wire $flop($index) CLK [pin_net $neighbour CLK] SCE [pin_net $neighbour SCE] \
        RESET_B [pin_net [nearest $flop($index) $reset_flops] RESET_B]
    wire $flop($index) SCD [pin_net $neighbour SCD]
    wire $neighbour SCD $mark($index)
    lappend threaded [list $flop($index) $neighbour]
}

# scan chains
# each chain is followed from its scan input port, and its length must have grown by the
# flops threaded into it
proc scan_next {net} {
    set next {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next $inst
            } elseif {[is_buffer $inst]} {
                lappend queue [pin_net $inst X]
            }
        }
    }
    if {[llength $next] > 1} { error "scan net [$net getName] feeds [llength $next] scan inputs" }
    return $next
}

set base_chains {}
set handle [open $base_dir/reports/scan_chains.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) } $line -> chain clock length]} {
        dict set base_chains $chain [list $clock $length]
    }
}
close $handle
if {[dict size $base_chains] == 0} { error "no chains in $base_dir/reports/scan_chains.txt" }

set report [open $reports_dir/[expr {$mode eq "trial" ? "scan_chains_trial.txt" : "scan_chains.txt"}] w]
set total_growth 0
dict for {chain entry} $base_chains {
    lassign $entry clock base_length
    set port [$block findBTerm "north_scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan input of chain $chain is not connected" }
    set members [scan_next [$port getNet]]
    if {[llength $members] != 1} { error "chain $chain has no first flop" }
    while {[llength [set next [scan_next [pin_net [lindex $members end] Q]]]] == 1} {
        lappend members $next
        if {[llength $members] > 4 * $base_length} { error "chain $chain does not end" }
    }
    set growth 0
    foreach pair $threaded {
        if {[lindex $pair 0] in $members} { incr growth }
    }
    if {[llength $members] != $base_length + $growth} {
        error "chain $chain holds [llength $members] flops, expected $base_length and $growth threaded"
    }
    incr total_growth $growth
    puts $report "chain $chain clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
if {$total_growth != 16} { error "$total_growth retry marks found on the chains, expected 16" }

# change against the base
set changed_pct [expr {100.0 * ([llength $added] + [llength $replaced] + $moved) / $base_cells}]
set handle [open $reports_dir/${stage}_size.txt w]
puts $handle "base_cells $base_cells"
puts $handle "base_instances $base_instances"
puts $handle "cells_added [llength $added]"
puts $handle "cells_replaced [llength $replaced]"
puts $handle "cells_moved $moved"
puts $handle "changed_pct [format %.3f $changed_pct]"
close $handle
puts [exec cat $reports_dir/${stage}_size.txt]
if {$moved > 0 || $changed_pct > 2.0} {
    error "the change adds, replaces or moves [format %.2f $changed_pct]% of the base cells"
}

if {$mode eq "trial"} {
    # setup at the slow corner, with the load-commit paths against their base slack and the reserve
    estimate_parasitics -placement
    set handle [open $reports_dir/eco_trial_timing.txt w]
    puts $handle [format "%-20s %10s %10s %10s %10s" net base_ns eco_ns taken_ns reserve_ns]
    set worst_slack inf
    set reserve_ns 2.5
    set misses 0
    for {set bank 0} {$bank < 8} {incr bank} {
        set slack [worst "" eco $slow_corner max -through [get_nets [db_name "slot_arb.load_commit\[$bank\]"]]]
        puts $handle [format "%-20s %10.3f %10.3f %10.3f %10.3f" "load_commit\[$bank\]" $base_slack($bank) \
            $slack [expr {$base_slack($bank) - $slack}] $reserve_ns]
        set worst_slack [expr {min($worst_slack, $slack)}]
        if {$base_slack($bank) < $reserve_ns} { incr misses }
    }
    puts $handle "load_commit_reserve_misses $misses"
    puts $handle ""
    puts $handle [format "%-36s %10s" path slack_ns]
    for {set bank 0} {$bank < 8} {incr bank} {
        foreach name {row_match store_barred} {
            set net [get_nets [db_name "slot_arb.$name\[$bank\]"]]
            set worst_slack [expr {min($worst_slack, [worst $handle "$name\[$bank\]" $slow_corner max -through $net])}]
        }
    }
    for {set index 0} {$index < 16} {incr index} {
        set pin [get_pins [$flop($index) getName]/D]
        set worst_slack [expr {min($worst_slack, [worst $handle "retry_mark\[$index\]/D" $slow_corner max -to $pin])}]
    }
    puts $handle "worst_setup_slack_ns [format %.3f $worst_slack]"

    # hold of the new flops at the fast corner, and of each new shift link in shift mode
    set pins [lmap index [lsort -integer [array names flop]] { get_pins [$flop($index) getName]/D }]
    puts $handle "worst_hold_slack_ns [format %.3f [worst "" hold $fast_corner min -to $pins]]"
    read_sdc [dict get $sdc_files shift]
    set_propagated_clock [all_clocks]
    set pins {}
    foreach pair $threaded {
        foreach inst $pair { lappend pins [get_pins [$inst getName]/SCD] }
    }
    puts $handle "worst_shift_hold_slack_ns [format %.3f [worst "" shift $fast_corner min -to $pins]]"
    close $handle
    puts [exec cat $reports_dir/eco_trial_timing.txt]
    save_stage eco_trial
} else {
    # reroute every net that a new or replaced cell touches
    set nets {}
    foreach inst [concat $added $replaced] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations \
        -congestion_report_file $reports_dir/eco_congestion.rpt
    detour_macro_crossings $block [um $gcell_pitch]
    drop_misread_wires $block
    detailed_route -output_drc $reports_dir/eco_route_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
    check_antennas -report_file $reports_dir/eco_antennas.rpt

    # fill
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    save_stage 6_final
}

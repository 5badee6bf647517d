# usage: CHECK_DB=build/vma/4_place.odb UTIL_MAX=0.60 [UTIL_MIN=0.44] openroad -no_init -exit scripts/check_floorplan.tcl
set database $::env(CHECK_DB)
set utilization_bound $::env(UTIL_MAX)
set utilization_floor [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 0.0}]
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname $database] }
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) flow }
source $::env(FLOW_DIR)/vma/setup.tcl

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# the plan
set plan_aspect 1.3
set plan_orientation {
    1 {left MY right R0}
    2 {left R180 right MX}
    3 {left MY right R0}
    4 {left R180 right MX}
}
# nominal sizes, with room for the macros' snapping to the site grid across and to the
# global-routing grid up and down (half of 6.9 um at each macro edge)
set plan_channel {43.0 57.0}
set plan_street {883.0 897.0}
set plan_spine {683.1 684.1}
set plan_margin {west {14.5 15.5} east {39.5 40.5} south {35.0 44.0} north {35.0 44.0}}
set plan_utilization 0.45
set plan_return_reach 150.0
set plan_signal_layers {met1 met4}
set plan_grid_layer met5
set plan_edges {
    left   {west_*}
    right  {east_*}
    top    {north_* clk rst_n}
    bottom {south_* ring_clk ring_rst_n}
}

proc within {value range} {
    lassign $range low high
    return [expr {$value >= $low && $value <= $high}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect / $plan_aspect - 1) <= 0.01}] aspect_ratio \
    [format "%.4f for %.2f x %.2f um, plan %.2f within 1%%" $aspect $die_width $die_height $plan_aspect]

# macros by position
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 8}] macro_count "[llength $macros] macros, plan 8"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    set column [expr {[$box xMax] <= $centre ? "left" : ([$box xMin] >= $centre ? "right" : "centre")}]
    lappend column_of($column) [list [$box yMin] $inst]
}
foreach column {left right} {
    if {![info exists column_of($column)] || [llength $column_of($column)] != 4} {
        verdict 0 macro_columns "the $column column does not hold 4 macros"
        continue
    }
    set row 1
    foreach entry [lsort -integer -index 0 $column_of($column)] {
        set inst [lindex $entry 1]
        set grid($row,$column) $inst
        set expected [dict get $plan_orientation $row $column]
        set actual [$inst getOrient]
        verdict [expr {$actual eq $expected}] orientation \
            "row $row $column [$inst getName] is $actual, plan $expected"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed \
            "[$inst getName] is [$inst getPlacementStatus]"
        incr row
    }
}
verdict [expr {![info exists column_of(centre)]}] macro_columns "no macro straddles the die centre line"

if {[array size grid] == 8} {
    foreach column {left right} {
        set channel_lower [um [expr {[[$grid(2,$column) getBBox] yMin] - [[$grid(1,$column) getBBox] yMax]}]]
        set channel_upper [um [expr {[[$grid(4,$column) getBBox] yMin] - [[$grid(3,$column) getBBox] yMax]}]]
        set street [um [expr {[[$grid(3,$column) getBBox] yMin] - [[$grid(2,$column) getBBox] yMax]}]]
        verdict [within $channel_lower $plan_channel] channel [format "%s lower %.2f um, plan %s" $column $channel_lower $plan_channel]
        verdict [within $channel_upper $plan_channel] channel [format "%s upper %.2f um, plan %s" $column $channel_upper $plan_channel]
        verdict [within $street $plan_street] street [format "%s %.2f um, plan %s" $column $street $plan_street]
        for {set row 1} {$row < 4} {incr row} {
            set lower [$grid($row,$column) getBBox]
            set upper [$grid([expr {$row + 1}],$column) getBBox]
            verdict [expr {[$lower xMin] == [$upper xMin]}] column_aligned "$column rows $row and [expr {$row + 1}] share one x"
        }
    }
    for {set row 1} {$row <= 4} {incr row} {
        set spine [um [expr {[[$grid($row,right) getBBox] xMin] - [[$grid($row,left) getBBox] xMax]}]]
        verdict [within $spine $plan_spine] spine [format "row %d %.2f um, plan %s" $row $spine $plan_spine]
    }
    set margins [list \
        west [um [expr {[[$grid(1,left) getBBox] xMin] - [$die xMin]}]] \
        east [um [expr {[$die xMax] - [[$grid(1,right) getBBox] xMax]}]] \
        south [um [expr {[[$grid(1,left) getBBox] yMin] - [$die yMin]}]] \
        north [um [expr {[$die yMax] - [[$grid(4,left) getBBox] yMax]}]]]
    foreach {edge margin} $margins {
        set range [dict get $plan_margin $edge]
        verdict [within $margin $range] margin [format "%s %.2f um, plan %s" $edge $margin $range]
    }
}

# placement grid: sites in x, and the top edge off the global-routing grid as the flow sets it
foreach inst $macros {
    set box [$inst getBBox]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set off_site [expr {([$box xMin] - [$core xMin]) % $site_width}]
    set top [um [$box yMax]]
    set residue [expr {fmod($top - $macro_top_offset, $gcell_pitch)}]
    set residue [expr {min($residue, $gcell_pitch - $residue)}]
    verdict [expr {$off_site == 0 && $residue < 0.01}] macro_grid \
        [format "%s x on the site grid: %s, top %.3f um is %.3f um off the %.1f um grid plus %.1f" \
            [$inst getName] [expr {$off_site == 0}] $top $residue $gcell_pitch $macro_top_offset]
}

# keep-outs: a halo on each macro, and no row inside it
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict 0 halo "[$inst getName] has no halo"
        continue
    }
    set widths [list [expr {[$halo xMin]}] [expr {[$halo yMin]}] [expr {[$halo xMax]}] [expr {[$halo yMax]}]]
    set box [$inst getBBox]
    set least [tcl::mathfunc::min {*}[lmap value $widths {expr {abs($value)}}]]
    verdict [expr {[um $least] >= $macro_halo - 0.001}] halo [format "%s halo %.2f um, flow %.2f um" [$inst getName] [um $least] $macro_halo]
    set reach [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set inside 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { incr inside }
    }
    verdict [expr {$inside == 0}] keep_out "$inside rows reach into the halo of [$inst getName]"
}

# pins by edge and layer
set pin_failures {}
set checked 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set want ""
    dict for {edge patterns} $plan_edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $edge } }
    }
    set pins [$term getBPins]
    if {$want eq "" || [llength $pins] == 0} {
        lappend pin_failures "$name: no edge or not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
                            [$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : "inside"}]
            if {$edge ne $want} { lappend pin_failures "$name on $edge, plan $want" }
            if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer [lindex $plan_signal_layers 1]] getRoutingLevel]} {
                lappend pin_failures "$name on $layer"
            }
        }
    }
    incr checked
}
verdict [expr {[llength $pin_failures] == 0}] pin_sides "$checked ports checked[expr {[llength $pin_failures] ? ": [lrange $pin_failures 0 9]" : ""}]"

# lane order along the west and east edges
foreach {side bus width} {west west_req_data 32 east east_load_data 32} {
    set last -1
    set ordered 1
    for {set lane 0} {$lane < 8} {incr lane} {
        set term [$block findBTerm "$bus\[[expr {$width * $lane}]\]"]
        if {$term eq "NULL"} { set ordered 0; break }
        set y [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] yMin]
        if {$y <= $last} { set ordered 0 }
        set last $y
    }
    verdict $ordered lane_order "$side lanes 0 to 7 run up the edge"
}

# scan chains
# each chain is followed from its scan input port through scan data pins to its scan output
# port, across any buffers that repair put on the way, and its flops must share one clock
proc buffer_cell {master} {
    return [expr {[llength [lsearch -all -inline [lmap term [$master getMTerms] {$term getIoType}] INPUT]] == 1
                  && [regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]]}]
}

proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$current getBTerms] {
            if {[string match north_scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[buffer_cell [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return none }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return none }
        set net [$input getNet]
    }
    return none
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set chain 0
foreach {clock count} $scan_chains {
    for {set part 0} {$part < $count} {incr part} {
        set port [$block findBTerm "north_scan_in\[$chain\]"]
        set length 0
        set ending ""
        set domains {}
        set problem ""
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            set problem "no scan input net"
        } else {
            set net [$port getNet]
            set last NULL
            while {1} {
                set found [next_in_chain $net]
                if {[llength $found] != 1} {
                    set problem "[llength $found] successors after [expr {$last eq "NULL" ? "the input" : [$last getName]}]"
                    break
                }
                lassign [lindex $found 0] kind object
                if {$kind eq "port"} {
                    set ending $object
                    break
                }
                incr length
                if {$length > $scan_flops} { set problem "loop"; break }
                set last $object
                dict set domains [clock_root $object] 1
                set net [[$object findITerm Q] getNet]
            }
        }
        incr chained $length
        set end_name [expr {$last ne "NULL" ? [[[$last findITerm Q] getNet] getName] : ""}]
        verdict [expr {$problem eq "" && $ending eq "north_scan_out\[$chain\]" && [dict keys $domains] eq [list $clock]
                       && ![string match $synchronizer_first_stage $end_name]}] scan_chain \
            [format "chain %d: %d flops on %s to %s%s" $chain $length [join [dict keys $domains] ,] $ending \
                [expr {$problem ne "" ? ", $problem" : ""}]]
        incr chain
    }
}
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on the chains"

# return registers
# every flop reached from a dout1 pin through buffers and at most three gates, measured from
# the pin to the flop's origin
set return_flops {}
set return_worst 0.0
set return_where ""
set unreached {}
foreach inst $macros {
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {![string match {dout1*} $name]} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        set nets [expr {[$pin getNet] eq "NULL" ? {} : [list [$pin getNet] 0]}]
        set flops {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets net level]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set cell [$term getInst]
                set master [$cell getMaster]
                if {[$master findMTerm CLK] ne "NULL"} {
                    lappend flops $cell
                    continue
                }
                set next [expr {[buffer_cell $master] ? $level : $level + 1}]
                if {$next > 3} continue
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] $next }
                }
            }
        }
        if {[llength $flops] == 0} { lappend unreached "[$inst getName]/$name" }
        foreach flop [lsort -unique $flops] {
            lassign [$flop getLocation] x y
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            lappend return_flops $flop
            if {$distance > $return_worst} {
                set return_worst $distance
                set return_where "[$inst getName]/$name to [$flop getName]"
            }
        }
    }
}
verdict [expr {[llength $return_flops] > 0 && [llength $unreached] == 0 && $return_worst <= $plan_return_reach}] return_registers \
    [format "%d flops on dout1 nets, worst %.1f um from %s, plan %.0f um%s" [llength $return_flops] $return_worst \
        $return_where $plan_return_reach [expr {[llength $unreached] ? ", no flop behind [lrange $unreached 0 4]" : ""}]]

# routing layers and grid
verdict [expr {$signal_layers eq $plan_signal_layers}] routing_layers "flow signal layers $signal_layers, plan $plan_signal_layers"
verdict [expr {$grid_layer eq $plan_grid_layer}] grid_layer "flow grid layer $grid_layer, plan $plan_grid_layer"
set top_level [[[$block getTech] findLayer [lindex $plan_signal_layers 1]] getRoutingLevel]
set high_wires 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]} {
            set level [[$decoder getLayer] getRoutingLevel]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
        } else {
            continue
        }
        if {$level > $top_level} { incr high_wires }
    }
}
verdict [expr {$high_wires == 0}] signal_layers \
    "$high_wires signal wire points and vias above [lindex $plan_signal_layers 1] in $routed_nets routed nets"
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set on_grid 0
    set met4_on_macros 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set layer [[$sbox getTechLayer] getName]
                if {$layer eq $plan_grid_layer} { incr on_grid }
                if {$layer eq "met4"} {
                    foreach inst $macros {
                        set box [$inst getBBox]
                        if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
                            incr met4_on_macros
                        }
                    }
                }
            }
        }
    }
    verdict [expr {$on_grid > 0}] grid "$net_name has $on_grid straps on $plan_grid_layer"
    verdict [expr {$met4_on_macros == 0}] grid_off_macros "$net_name has $met4_on_macros met4 straps over macros"
}

# utilization by the plan's formula, cells without taps, fill or decap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
              && ![string match *decap* [$master getName]] && ![string match *__fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization <= $utilization_bound && $utilization >= $utilization_floor}] utilization \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2 core less %.0f um2 of macros), bounds %.1f%% to %.1f%%, plan %.0f%% at the final outline" \
        [expr {100 * $utilization}] $cell_area $core_area $macro_area [expr {100 * $utilization_floor}] \
        [expr {100 * $utilization_bound}] [expr {100 * $plan_utilization}]]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }

# usage: CHECK_DB=build/vma/5_cts.odb WIRE_REPORT=wire_by_unit.txt [CONGESTION_REPORT=build/vma/reports/route_congestion.rpt]
#        [KEEP_INDICES=1] [DETAIL=8] openroad -no_init -exit scripts/wire_by_unit.tcl
# Half-perimeter wire, global route overflow, cell area and cell position of each unit of a
# placed database. A unit is the instance path of the synthesized hierarchy (queue[0].lsq,
# memory[3].bank_unit), so the netlist must keep the unit path in its cell names.
set database $::env(CHECK_DB)
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname $database] }
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) flow }
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
set keep_indices [expr {[info exists ::env(KEEP_INDICES)] && $::env(KEEP_INDICES)}]
set detail [expr {[info exists ::env(DETAIL)] ? $::env(DETAIL) : 0}]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_ports {north_scan_en north_scan_mode north_scan_in north_scan_out}
set clock_ports {clk ring_clk}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc group_name {name} {
    global keep_indices
    if {$keep_indices} { return $name }
    return [regsub -all {\[[0-9]+\]} $name {[]}]
}

# unit of a cell name: its first path level, or two levels under a generate scope
proc unit_of_name {name} {
    set name [plain $name]
    if {[regexp {^(clkbuf|clkload|clkinv)} $name]} { return "clock tree" }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffers" }
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    set unit [lindex $parts 0]
    if {[string match {*\]} $unit] && [llength $parts] > 2} { append unit .[lindex $parts 1] }
    return [group_name $unit]
}

proc unit_of_port {name} {
    global scan_ports clock_ports
    regsub {\[[0-9]+\]$} [plain $name] "" base
    if {$base in $scan_ports} { return scan }
    if {$base in $clock_ports} { return "clock tree" }
    return "port buffers"
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list inst $term] }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port $term] }
    }
    return {}
}

# Cells that the flow adds (repair buffers, hold buffers, tie cells) carry no unit in their
# names, so a repeater takes the unit of the net it repeats and a tie cell that of its first
# load. Port buffers of scan ports count as scan. Other logic without a unit path, all of a
# flat netlist's, stays unassigned. A netlist named by Yosys autoname after a flat synthesis
# names the logic that synthesis merged across a unit boundary after a top-level signal, and
# that logic is listed under the signal.
proc unit_of_inst {inst} {
    global unit_cache
    if {[info exists unit_cache($inst)]} { return $unit_cache($inst) }
    set unit [unit_of_name [$inst getName]]
    if {$unit eq "" || $unit eq "port buffers"} {
        set traced [trace_back $inst]
        if {$unit eq "" || $traced eq "scan"} { set unit $traced }
    }
    set unit_cache($inst) $unit
    return $unit
}

proc trace_back {inst} {
    global unit_cache
    set unit_cache($inst) "unassigned"
    set input ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set input [$term getNet]
            break
        }
    }
    if {$input ne "" && ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
        if {[regexp {^(.+?)_sky130_fd_sc_hd__} [plain [$inst getName]] -> signal]} {
            return "top: [regsub -all {\[[0-9]+\]} $signal {}]"
        }
        return "unassigned"
    }
    if {$input eq ""} {
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set unit [unit_of_name [[$load getInst] getName]]
                    if {$unit ne ""} { return $unit }
                }
            }
        }
        return "unassigned"
    }
    set driver [driver_of $input]
    if {$driver eq {}} { return "unassigned" }
    lassign $driver kind term
    if {$kind eq "port"} { return [unit_of_port [$term getName]] }
    return [unit_of_inst [$term getInst]]
}

proc sink_is_clock {term} {
    set pin [[$term getMTerm] getName]
    return [expr {[$term isInputSignal] && ($pin in {CLK CLK_N clk0 clk1})}]
}

proc span {points} {
    if {[llength $points] < 2} { return {0 0} }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc add {array_name key value} {
    upvar $array_name sums
    if {![info exists sums($key)]} { set sums($key) 0.0 }
    set sums($key) [expr {$sums($key) + $value}]
}

# wire of each net, with the scan stitch's share of a flop output split off
set total 0.0
set total_vertical 0.0
set net_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set points {}
    set functional {}
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
        if {!([$term isInputSignal] && [[$term getMTerm] getName] eq "SCD")} { lappend functional [list $x $y] }
        if {[sink_is_clock $term]} { set clock 1 }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend points [list [$box xMin] [$box yMin]]
        lappend functional [list [$box xMin] [$box yMin]]
    }
    if {[llength $points] < 2} continue
    lassign [span $points] width height
    lassign [span $functional] functional_width functional_height

    set driver [driver_of $net]
    if {$clock} {
        set unit "clock tree"
    } elseif {$driver eq {}} {
        set unit "undriven"
    } elseif {[lindex $driver 0] eq "port"} {
        set unit [unit_of_port [[lindex $driver 1] getName]]
    } else {
        set unit [unit_of_inst [[lindex $driver 1] getInst]]
    }
    set net_unit($net) $unit
    set name_unit([plain [$net getName]]) $unit

    set length [expr {($width + $height) / double($dbu)}]
    set vertical [expr {$height / double($dbu)}]
    set stitch [expr {$unit eq "scan" ? 0.0 : $length - ($functional_width + $functional_height) / double($dbu)}]
    set stitch_vertical [expr {$unit eq "scan" ? 0.0 : $vertical - $functional_height / double($dbu)}]
    add wire $unit [expr {$length - $stitch}]
    add wire_vertical $unit [expr {$vertical - $stitch_vertical}]
    add wire scan $stitch
    add wire_vertical scan $stitch_vertical
    add nets $unit 1
    if {$detail > 0} {
        set signal [regsub -all {\[[0-9]+\]} [plain [$net getName]] {[]}]
        if {[regexp {(^|\.)(_[0-9]+_|net[0-9]+)$} $signal] || [regexp {^(clknet|split|rebuffer|wire|max_length|hold|place|net)[0-9_]} $signal]} {
            set signal "logic"
            if {$driver ne {} && [lindex $driver 0] eq "inst"
                && [regexp {^(.+?)_sky130_fd_sc_hd__} [plain [[[lindex $driver 1] getInst] getName]] -> stem]} {
                set signal "[regsub -all {\[[0-9]+\]} $stem {[]}] (logic)"
            }
        }
        add signal_wire "$unit\t$signal" [expr {$length - $stitch}]
        add signal_vertical "$unit\t$signal" [expr {$vertical - $stitch_vertical}]
    }
    set total [expr {$total + $length}]
    set total_vertical [expr {$total_vertical + $vertical}]
    incr net_count
}

# cell area and position, by the regions of the floorplan
set regions [floorplan_regions]
proc region_of {x y} {
    global regions
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            switch -glob $name {
                queue_street_* { return street }
                east_end { return "east end" }
                centre { return centre }
                queue_spine_* - spine_* - ring { return spine }
                channel_* { return channels }
                default { return margins }
            }
        }
    }
    return other
}
set area_columns {street "east end" centre spine channels margins other}
set cell_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set unit [unit_of_inst $inst]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    add area $unit $cell_area
    add cells $unit 1
    add placed "$unit,$region" $cell_area
    set cell_total [expr {$cell_total + $cell_area}]
}

# Overflow of each congested routing cell, shared equally among the nets that the router
# lists for it, and the region of the routing cell. The router lists only part of the
# cells, so shares are of the overflow read.
set overflow_read 0.0
set congested_cells 0
set macro_boxes [lmap cell [macro_grid] { [lindex $cell 2] getBBox }]
if {[info exists ::env(CONGESTION_REPORT)]} {
    set handle [open $::env(CONGESTION_REPORT)]
    set listed {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set listed [lmap source [split [string trim $sources]] { plain [string range $source 4 end] }]
        } elseif {[regexp {overflow:([0-9]+)} $line -> cell_overflow]} {
        } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
            set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
            set region [region_of $x $y]
            if {$region eq "other" || $region eq "margins"} {
                foreach macro_box $macro_boxes {
                    if {$x >= [$macro_box xMin] && $x < [$macro_box xMax] && $y >= [$macro_box yMin] && $y < [$macro_box yMax]} {
                        set region "over macros"
                        break
                    }
                }
            }
            add region_overflow $region $cell_overflow
            set overflow_read [expr {$overflow_read + $cell_overflow}]
            incr congested_cells
            if {[llength $listed]} {
                set share [expr {double($cell_overflow) / [llength $listed]}]
                foreach name $listed {
                    set unit [expr {[info exists name_unit($name)] ? $name_unit($name) : "unknown net"}]
                    add overflow $unit $share
                }
            }
            set listed {}
        }
    }
    close $handle
    if {$congested_cells == 0} { error "no congested routing cell read from $::env(CONGESTION_REPORT)" }
}

# report
set handle [open $::env(WIRE_REPORT) w]
puts $handle [format "total half-perimeter wire %.3f m over %d nets, %.3f m of it vertical, %.3f mm2 of cells" \
    [expr {$total / 1e6}] $net_count [expr {$total_vertical / 1e6}] [expr {$cell_total / 1e6}]]
if {$congested_cells} {
    puts $handle [format "overflow %.0f read from %d congested routing cells" $overflow_read $congested_cells]
}
puts $handle [format "%-22s %8s %8s %8s %8s %9s %8s  %s" unit wire_m vert_m nets cells area_mm2 overflow "area share by region (%): [join $area_columns {, }]"]
set units [lsort -unique [concat [array names wire] [array names area] [array names overflow]]]
set rows {}
foreach unit $units {
    foreach array_name {wire wire_vertical nets area cells overflow} {
        if {![info exists ${array_name}($unit)]} { set ${array_name}($unit) 0 }
    }
    lappend rows [list $unit $wire($unit)]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
    set unit [lindex $row 0]
    set shares {}
    foreach column $area_columns {
        set placed_area [expr {[info exists placed($unit,$column)] ? $placed($unit,$column) : 0.0}]
        lappend shares [format %3.0f [expr {$area($unit) > 0 ? 100.0 * $placed_area / $area($unit) : 0.0}]]
    }
    set overflow_share [expr {$overflow_read > 0 ? 100.0 * $overflow($unit) / $overflow_read : 0.0}]
    puts $handle [format "%-22s %8.3f %8.3f %8d %8d %9.4f %7.1f%%  %s" $unit [expr {$wire($unit) / 1e6}] \
        [expr {$wire_vertical($unit) / 1e6}] [expr {int($nets($unit))}] [expr {int($cells($unit))}] \
        [expr {$area($unit) / 1e6}] $overflow_share [join $shares " "]]
}
if {$congested_cells} {
    puts $handle "\noverflow by region of the routing cell"
    foreach region [lsort [array names region_overflow]] {
        puts $handle [format "%-14s %10.0f %6.1f%%" $region $region_overflow($region) [expr {100.0 * $region_overflow($region) / $overflow_read}]]
    }
}
if {$detail > 0} {
    puts $handle "\nlargest signals of each unit (wire_m vert_m)"
    set signal_rows {}
    foreach key [array names signal_wire] { lappend signal_rows [list $key $signal_wire($key)] }
    foreach unit [lmap row [lsort -real -decreasing -index 1 $rows] { lindex $row 0 }] {
        set listed 0
        foreach row [lsort -real -decreasing -index 1 $signal_rows] {
            lassign [split [lindex $row 0] \t] row_unit signal
            if {$row_unit ne $unit} continue
            puts $handle [format "%-22s %8.3f %8.3f  %s" $unit [expr {[lindex $row 1] / 1e6}] [expr {$signal_vertical([lindex $row 0]) / 1e6}] $signal]
            if {[incr listed] >= $detail} break
        }
    }
}
close $handle
puts [exec cat $::env(WIRE_REPORT)]

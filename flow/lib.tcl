proc read_views {{only {}}} {
    global corners cell_lib macro_lib
    set used [expr {[llength $only] ? $only : $corners}]
    define_corners {*}$used
    foreach corner $used {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner $macro_lib
    }
}

# the functional constraints, with the scan controls left free when asked, so that
# shift paths are optimized and repaired alongside the functional ones
proc read_constraints {{free_scan 0}} {
    global sdc_files
    read_sdc [dict get $sdc_files func]
    if {$free_scan} {
        unset_case_analysis [get_ports {north_scan_mode north_scan_en}]
    }
}

proc set_layer_estimates {} {
    global wire_rc_signal wire_rc_clock layer_rc
    dict for {layer values} $layer_rc {
        set_layer_rc -layer $layer {*}$values
    }
    set_wire_rc -signal -layer $wire_rc_signal
    set_wire_rc -clock -layer $wire_rc_clock
}

proc open_stage {name {free_scan 0} {only {}}} {
    global build_dir dont_use
    read_db $build_dir/$name.odb
    read_views $only
    set_dont_use $dont_use
    read_constraints $free_scan
    set_layer_estimates
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

# the eight macros as {row column instance}, rows 1 to 4 from the bottom, found by position
proc macro_grid {} {
    global macro_cell
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_cell} { lappend macros $inst }
    }
    if {[llength $macros] != 8} {
        error "found [llength $macros] instances of $macro_cell, expected 8"
    }
    set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set cells {}
    foreach column {left right} {
        set stack {}
        foreach inst $macros {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {($column eq "left") == ($x < $centre)} { lappend stack [list [$box yMin] $inst] }
        }
        if {[llength $stack] != 4} { error "the $column column holds [llength $stack] macros, expected 4" }
        set row 1
        foreach entry [lsort -integer -index 0 $stack] {
            lappend cells [list $row $column [lindex $entry 1]]
            incr row
        }
    }
    return $cells
}

# named regions of the cross in dbu {x0 y0 x1 y1}, taken from the placed macros
proc floorplan_regions {} {
    global east_end_width ring_height
    set core [[ord::get_db_block] getCoreArea]
    foreach cell [macro_grid] {
        lassign $cell row column inst
        set box($row,$column) [$inst getBBox]
    }
    set spine_x0 [$box(1,left) xMax]
    set spine_x1 [$box(1,right) xMin]
    set street_y0 [$box(2,left) yMax]
    set street_y1 [$box(3,left) yMin]
    set east_x0 [expr {[$core xMax] - [um $east_end_width]}]
    set ring_y1 [expr {[$core yMin] + [um $ring_height]}]
    dict set regions queue_street_west [list [$core xMin] $street_y0 $spine_x0 $street_y1]
    dict set regions queue_street_east [list $spine_x1 $street_y0 $east_x0 $street_y1]
    dict set regions queue_spine_lower [list $spine_x0 [$box(2,left) yMin] $spine_x1 $street_y0]
    dict set regions queue_spine_upper [list $spine_x0 $street_y1 $spine_x1 [$box(3,left) yMax]]
    dict set regions centre [list $spine_x0 $street_y0 $spine_x1 $street_y1]
    dict set regions east_end [list $east_x0 $street_y0 [$core xMax] $street_y1]
    dict set regions ring [list $spine_x0 [$core yMin] $spine_x1 $ring_y1]
    dict set regions spine_lower [list $spine_x0 $ring_y1 $spine_x1 [$box(2,left) yMin]]
    dict set regions spine_upper [list $spine_x0 [$box(3,left) yMax] $spine_x1 [$core yMax]]
    dict set regions margin_west_lower [list [$core xMin] [$core yMin] [$box(1,left) xMin] $street_y0]
    dict set regions margin_west_upper [list [$core xMin] $street_y1 [$box(1,left) xMin] [$core yMax]]
    dict set regions margin_east_lower [list [$box(1,right) xMax] [$core yMin] [$core xMax] $street_y0]
    dict set regions margin_east_upper [list [$box(1,right) xMax] $street_y1 [$core xMax] [$core yMax]]
    foreach column {left right} {
        dict set regions margin_bottom_$column [list [$box(1,$column) xMin] [$core yMin] [$box(1,$column) xMax] [$box(1,$column) yMin]]
        dict set regions margin_top_$column [list [$box(4,$column) xMin] [$box(4,$column) yMax] [$box(4,$column) xMax] [$core yMax]]
    }
    foreach column {left right} {
        set x0 [$box(1,$column) xMin]
        set x1 [$box(1,$column) xMax]
        dict set regions channel_lower_$column [list $x0 [$box(1,$column) yMax] $x1 [$box(2,$column) yMin]]
        dict set regions channel_upper_$column [list $x0 [$box(3,$column) yMax] $x1 [$box(4,$column) yMin]]
    }
    return $regions
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    return [expr {double($dx) * $dy}]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [string match *decap* [$master getName]] || [string match *__fill_* [$master getName]]}]
}

# standard-cell area over row area in each region, taps and fill left out
proc report_region_density {file} {
    set block [ord::get_db_block]
    set regions [floorplan_regions]
    foreach name [dict keys $regions] {
        set cells($name) 0.0
        set rows($name) 0.0
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict for {name region} $regions { set rows($name) [expr {$rows($name) + [overlap $rect $region]}] }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict for {name region} $regions { set cells($name) [expr {$cells($name) + [overlap $rect $region]}] }
    }
    set handle [open $file w]
    puts $handle [format "%-20s %12s %12s %8s" region cells_um2 rows_um2 density]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    dict for {name region} $regions {
        set density [expr {$rows($name) > 0 ? $cells($name) / $rows($name) : 0.0}]
        puts $handle [format "%-20s %12.0f %12.0f %7.1f%%" $name [expr {$cells($name) / $dbu2}] \
            [expr {$rows($name) / $dbu2}] [expr {100.0 * $density}]]
    }
    close $handle
    puts [exec cat $file]
}

proc report_timing_summary {file corner} {
    set handle [open $file w]
    puts $handle "corner $corner"
    puts $handle "setup_wns_ns [format %.3f [sta::worst_slack -corner $corner -max]]"
    puts $handle "setup_tns_ns [format %.3f [sta::total_negative_slack -corner $corner -max]]"
    puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -corner $corner -min]]"
    close $handle
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 3 \
        -fields {slew cap input_pin fanout} -digits 3 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 3 >> $file
    puts [exec head -4 $file]
}

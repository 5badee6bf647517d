source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_views
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $dont_use
set block [ord::get_db_block]

# outline
# two macro columns, the spine and the side margins give the width, the aspect ratio the
# height, and what the four macro rows, street and channels leave is split between the
# top and bottom margins; the core is the die less the inset, rounded inwards to the site grid
set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_width [to_um [$macro_master getWidth]]
set macro_height [to_um [$macro_master getHeight]]
foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [to_um [$site_master getWidth]]
set row_height [to_um [$site_master getHeight]]

set die_width [expr {$west_margin + 2 * $macro_width + $spine_width + $east_margin}]
set die_height [expr {round($aspect_ratio * $die_width / 0.005) * 0.005}]
set edge_margin [expr {($die_height - 4 * $macro_height - $street_height - 2 * $channel_height) / 2}]
set core_x0 [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_inset / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_width - $core_inset) / $site_width) * $site_width}]
set core_y1 [expr {floor(($die_height - $core_inset) / $row_height) * $row_height}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set handle [open $tracks_file]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
        lassign $line layer axis offset pitch
        dict set tracks $layer $axis [list $offset $pitch]
    }
}
close $handle
dict for {layer axes} $tracks {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macros
# bank, row from the bottom, column, orientation; every macro turns its port-0, din0 and
# wmask0 pins to the spine, and rows 1 and 2 (3 and 4) face dout1 into their shared channel
set macro_table {
    0 1 left  MY
    1 2 left  R180
    2 3 left  MY
    3 4 left  R180
    4 1 right R0
    5 2 right MX
    6 3 right R0
    7 4 right MX
}
set row_y(1) $edge_margin
set row_y(2) [expr {$row_y(1) + $macro_height + $channel_height}]
set row_y(3) [expr {$row_y(2) + $macro_height + $street_height}]
set row_y(4) [expr {$row_y(3) + $macro_height + $channel_height}]
set column_x(left) [expr {round($west_margin / $site_width) * $site_width}]
set column_x(right) [expr {round(($die_width - $east_margin - $macro_width) / $site_width) * $site_width}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_cell} continue
    if {![regexp $macro_bank_pattern [$inst getName] -> bank] || [dict exists $banks $bank]} {
        error "cannot tell the bank of macro [$inst getName]"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 8} { error "found [dict size $banks] banks, expected 8" }

file mkdir $reports_dir
set report [open $reports_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f" \
    $die_width $die_height $core_width $core_height [expr {$die_height / $die_width}]]
puts $report [format "nominal street %.2f um, channel %.2f um, top and bottom margins %.2f um" \
    $street_height $channel_height $edge_margin]
foreach {bank row column orientation} $macro_table {
    # the top edge goes to 0.8 um above the nearest global-routing cell boundary, where the
    # macro's edge pins routed; 2.5 and 3.6 um above overflowed
    set top [expr {$row_y($row) + $macro_height}]
    set top [expr {round(($top - $macro_top_offset) / $gcell_pitch) * $gcell_pitch + $macro_top_offset}]
    set y [expr {$top - $macro_height}]
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts $report [format "bank %d row %d %-5s %-4s at %8.2f %8.2f  %s" \
        $bank $row $column $orientation $column_x($column) $y [$inst getName]]
}
close $report

# keep-outs
foreach inst [dict values $banks] {
    set halo [um $macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The macro's met1 and met2 obstruction stops 0.62 um inside its edge, but its drawn met1
# reaches the edge, so wires routed in that gap touched it in the layout (29,726 of them in
# run route-d). Both layers are blocked over the whole macro and a little beyond.
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    set extension [um $macro_edge_block]
    foreach layer {met1 met2} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] - $extension}] [expr {[$box yMin] - $extension}] \
            [expr {[$box xMax] + $extension}] [expr {[$box yMax] + $extension}]
    }
}

# The 15 um west margin leaves rows of 5 um beside the macro column. No strap crosses them,
# so their taps would float (PSM-0069), and no cell may stand there anyway.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_um [expr {[$box xMax] - [$box xMin]}]] < 20.0} { odb::dbRow_destroy $row }
}

# the channels carry only the return registers, so the placer may fill them to a third
dict for {name region} [floorplan_regions] {
    if {![string match channel_* $name]} continue
    lassign $region x0 y0 x1 y1
    create_blockage -region [list [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]] -max_density $channel_max_density
}

# the side margins beside the macro columns and the top and bottom margins carry the macros'
# outer pins; cells placed there sit far from the logic they serve, so they are kept out
dict for {name region} [floorplan_regions] {
    if {![string match margin_* $name]} continue
    lassign $region x0 y0 x1 y1
    create_blockage -region [list [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

# street corners
# Where the street meets the spine beside a macro column, the wires between the street and
# the spine's arms turn round the macro's corner over the cells placed there. At the right
# column's two corners run route-g's global route overflowed by 950 and 486 within 150 um
# and its detailed route left 538 and 446 of its 2,516 markers within 40 um of the corner.
# Each listed column's corners get a square without cells, centred on the corner, and a
# region beside it that the placer may fill only to corner_relief's density.
lassign [dict get [floorplan_regions] centre] spine_x0 street_y0 spine_x1 street_y1
foreach column $corner_columns {
    if {$column eq "right"} {
        set corner_x [to_um $spine_x1]
        set inward -1
    } else {
        set corner_x [to_um $spine_x0]
        set inward 1
    }
    lassign $corner_relief width spine_depth street_depth density
    foreach {corner_y side} [list [to_um $street_y0] -1 [to_um $street_y1] 1] {
        set xa [expr {$corner_x + $inward * ($macro_halo + $corner_keepout)}]
        set xb [expr {$corner_x - $inward * $corner_keepout}]
        create_blockage -region [list [expr {min($xa, $xb)}] [expr {$corner_y - $corner_keepout}] \
            [expr {max($xa, $xb)}] [expr {$corner_y + $corner_keepout}]]
        set xa [expr {$corner_x + $inward * $width}]
        set ya [expr {$corner_y + $side * $spine_depth}]
        set yb [expr {$corner_y - $side * $street_depth}]
        create_blockage -region [list [expr {min($xa, $corner_x)}] [expr {min($ya, $yb)}] \
            [expr {max($xa, $corner_x)}] [expr {max($ya, $yb)}]] -max_density $density
    }
}

# pins
proc bus_bits {port width {first 0} {count 0}} {
    if {$count == 0} { set count $width }
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} { lappend bits "$port\[$bit\]" }
    return $bits
}

proc lane_pins {side lane} {
    if {$side eq "west"} {
        return [concat [bus_bits west_req_addr 96 [expr {12 * $lane}] 12] \
                       [bus_bits west_req_data 256 [expr {32 * $lane}] 32] \
                       [bus_bits west_req_strb 32 [expr {4 * $lane}] 4]]
    }
    return [concat "east_grant_valid\[$lane\]" [bus_bits east_grant_hart 16 [expr {2 * $lane}] 2] \
                   "east_load_valid\[$lane\]" [bus_bits east_load_hart 16 [expr {2 * $lane}] 2] \
                   [bus_bits east_load_data 256 [expr {32 * $lane}] 32]]
}

set west {}
set east {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend west west_req_valid west_req_ready west_req_store {*}[bus_bits west_req_hart 2] {*}[bus_bits west_credit 4]
    }
    lappend west {*}[lane_pins west $lane]
    lappend east {*}[lane_pins east $lane]
}
set north [concat north_tick {*}[bus_bits north_overrun 4] north_error north_scan_mode north_scan_en \
    clk rst_n {*}[bus_bits north_scan_in 9] {*}[bus_bits north_scan_out 9]]
set south [concat south_ring_in_valid {*}[bus_bits south_ring_in_data 32] ring_clk ring_rst_n \
    south_ring_out_valid {*}[bus_bits south_ring_out_data 32]]

set placed [concat $west $east $north $south]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} { error "port [$term getName] has no edge" }
}

# each edge's pins at one per track, centred on the street or the spine
proc centred_span {low high count layer} {
    set pitch [to_um [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set half [expr {($count + 2) * $pitch / 2}]
    set centre [expr {([to_um $low] + [to_um $high]) / 2}]
    return [format "%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]]
}
lassign [dict get [floorplan_regions] centre] spine_x0 street_y0 spine_x1 street_y1
set_io_pin_constraint -group -order -pin_names $west \
    -region left:[centred_span $street_y0 $street_y1 [llength $west] $pin_layer_horizontal]
set_io_pin_constraint -group -order -pin_names $east \
    -region right:[centred_span $street_y0 $street_y1 [llength $east] $pin_layer_horizontal]
set_io_pin_constraint -group -order -pin_names $north \
    -region top:[centred_span $spine_x0 $spine_x1 [llength $north] $pin_layer_vertical]
set_io_pin_constraint -group -order -pin_names $south \
    -region bottom:[centred_span $spine_x0 $spine_x1 [llength $south] $pin_layer_vertical]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 1 -min_distance_in_tracks

# scan replacement
# each flop is rebuilt as its scan twin, with the enable on the scan enable port and the scan
# data input on its own output, which holds it through shift until the chains are stitched;
# scan_replace would take twins with a second output here
set enable [[$block findBTerm $scan_enable_port] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *__sdlclkp_* [$master getName]]} continue
    if {![dict exists $scan_twins [$master getName]]} { error "flop [$inst getName] ([$master getName]) has no scan twin" }
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [dict get $pins Q]
    incr replaced
}
puts "scan flops: $replaced"

save_stage 2_floorplan

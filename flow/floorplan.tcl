# ackagg floorplan: outline, macros, keep-outs, pins, regions, taps, grid, scan cells

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

read_verilog $build_dir/synth/ackagg.v
link_design $design
load_design_settings

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area of the scan netlist
# Each flip-flop counts at the area of its scan twin, which replaces it below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} { set master $twin }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# outline
# Solve (r h - 2 m)(h - 2 m) = core for the die height h, then round it up to
# whole rows so that the die keeps its ratio and the core its rows.
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set r $width_over_height
set m $core_margin
set h [expr {((2 * $m * ($r + 1)) + sqrt(pow(2 * $m * ($r + 1), 2) - 4 * $r * (4 * $m * $m - $core_target))) / (2 * $r)}]
set sized_rows [expr {int(ceil(($h - 2 * $m) / $row_height))}]
set core_rows $outline_rows
set core_top [expr {$m + $core_rows * $row_height}]
set die_height [expr {$core_top + $m}]
set die_width [expr {$r * $die_height}]
set core_sites [expr {int(floor(($die_width - 2 * $m) / $site_width))}]
set core_right [expr {$m + $core_sites * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set core_area [expr {($core_right - $m) * ($core_top - $m)}]
puts [format "outline: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, %.1f%% of the core" \
    $die_width $die_height $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts "outline: $core_rows rows of core; 48% would give $sized_rows for this netlist"

# plan positions on this die
set scale [expr {$die_width / $plan_width}]
set west_x [expr {$west_end * $scale}]
set east_x [expr {$east_start * $scale}]
set column_pitch [expr {($east_x - $west_x) / $bank_columns}]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc column_centre {bank} {
    global west_x column_pitch
    expr {$west_x + ($bank + 0.5) * $column_pitch}
}

# bank macros
# Each column holds its window macro mirrored (MY) and its state macro
# unmirrored, so both pin edges face the channel in the middle of the column.
# The macros sit at the north core edge, lowered to the nearest height at
# which their M4 pins lie on M4 tracks, since the router reaches no pin between
# tracks.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [expr {[lindex $m4_tracks 0] / double($dbu)}]
set m4_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]
set pin_box [[lindex [[$macro_master findMTerm [lindex $macro_clock_pins 0]] getMPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set macro_y [expr {$m4_first - $pin_y + floor(($core_top - $macro_height + $pin_y - $m4_first) / $m4_pitch) * $m4_pitch}]

# The pins are 24 nm wide at the macro's edge, with the macro's own M4 supply
# bands 24 nm further in. Each macro is moved left until an M5 track passes
# just outside its pin edge, so that the router climbs from the pins there and
# not over the supply bands inside.
set m5_tracks [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
proc track_outside {edge direction} {
    global dbu m5_first m5_pitch pin_track_gap
    set target [expr {round(($edge + $direction * $pin_track_gap) * $dbu)}]
    expr {(($target - $m5_first) % $m5_pitch) / double($dbu)}
}

set placed_macros 0
set m5_layer [[$db getTech] findLayer M5]
set row_cuts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $window_pattern $name -> bank]} {
        set x [snap [expr {[column_centre $bank] - $macro_channel / 2 - $macro_width}] $site_width]
        set x [expr {$x - [track_outside [expr {$x + $macro_width}] 1]}]
        set orientation MY
        set keepout [list [expr {$x + $macro_width}] [expr {$x + $macro_width + $pin_keepout}]]
    } elseif {[regexp $state_pattern $name -> bank]} {
        set x [snap [expr {[column_centre $bank] + $macro_channel / 2}] $site_width]
        set x [expr {$x - [track_outside $x -1]}]
        set orientation R0
        set keepout [list [expr {$x - $pin_keepout}] $x]
    } else {
        error "macro $name belongs to no bank column"
    }
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # The macro's LEF leaves M5 open above it, and the router reached some pins
    # from an M5 track just inside the pin edge, with its M4 landing over the
    # end of a supply band. An M5 blockage on that strip leaves only the tracks
    # outside the edge.
    if {$orientation eq "MY"} {
        set pin_edge [expr {$x + $macro_width}]
        set strip [list [expr {$pin_edge - $pin_strip_depth}] [expr {$pin_edge - $pin_strip_gap}]]
    } else {
        set strip [list [expr {$x + $pin_strip_gap}] [expr {$x + $pin_strip_depth}]]
    }
    odb::dbObstruction_create $block $m5_layer [expr {round([lindex $strip 0] * $dbu)}] \
        [expr {round($macro_y * $dbu)}] [expr {round([lindex $strip 1] * $dbu)}] \
        [expr {round(($macro_y + $macro_height) * $dbu)}]

    # Keep-outs only on the pin edges, for pin access and the read registers.
    lassign $keepout x1 x2
    set box [list [expr {round($x1 * $dbu)}] [expr {round($macro_y * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($core_top * $dbu)}]]
    odb::dbBlockage_create $block {*}$box

    # No row runs under the macro or its keep-out, and rows stop a halo short
    # of its other sides, so that no cell rail touches its M1 and M2.
    set cut_x1 [expr {min($x1, $x - $macro_halo)}]
    set cut_x2 [expr {max($x2, $x + $macro_width + $macro_halo)}]
    lappend row_cuts [list [expr {round($cut_x1 * $dbu)}] [expr {round($macro_y * $dbu)}] \
        [expr {round($cut_x2 * $dbu)}] [expr {round($core_top * $dbu)}]]
    incr placed_macros
}
puts "macros placed: $placed_macros"

# The rows stop short of each macro and keep-out, so that the taps and end
# caps at their ends stand outside them.
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set cuts {}
    foreach box $row_cuts {
        lassign $box x1 y1 x2 y2
        if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < [$row_box xMax] && $x2 > [$row_box xMin]} {
            lappend cuts [list $x1 $x2]
        }
    }
    if {![llength $cuts]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set start [$row_box xMin]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set end [$row_box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x1 x2
        set sites [expr {($x1 - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $step
            incr piece
        }
        set start [expr {max($start, $start + int(ceil(($x2 - $start) / double($step))) * $step)}]
    }
    set sites [expr {($end - $start) / $step}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $step
    }
}

# pin slots
# Three slots share each 0.192 um step: two M4 tracks and one M6 track.
set pin_step 0.192
proc pin_slot {slot base} {
    global pin_step
    set step [expr {$base + ($slot / 3) * $pin_step}]
    switch [expr {$slot % 3}] {
        0 { return [list M4 [expr {$step + 0.012}]] }
        1 { return [list M4 [expr {$step + 0.108}]] }
        2 { return [list M6 [expr {$step + 0.080}]] }
    }
}

# pass-through pins
suppress_message PPL 70
# In and out bits take the southern half of the west and east edges at equal
# heights, so the flit bus runs straight along the southern band.
set pt_names [list pt_in_valid pt_out_valid]
for {set bit 0} {$bit < 576} {incr bit} {
    lappend pt_names "pt_in_flit\[$bit\]" "pt_out_flit\[$bit\]"
}
set pt_base [snap [expr {$m + 1.0}] $pin_step]
set slot 0
foreach {in_name out_name} $pt_names {
    lassign [pin_slot $slot $pt_base] layer y
    place_pin -pin_name $in_name -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $out_name -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr slot
}
set pt_top [expr {$pt_base + ($slot / 3 + 1) * $pin_step}]

# south pins
# M4 and M6 run east-west, so the pin placer takes no pins on this edge. Each
# is placed here on a slot of the edge, wide enough for a via from M5 or M7,
# with M4 and M6 taking turns. A shape one track deep left the vias' lower
# metal outside the die, so each takes the next width of the layer's width
# table, centred on the second track in from the edge.
set south_used {}
proc south_pin {name slot} {
    global south_pin_pitch m south_used
    set x [expr {$m + ($slot + 0.5) * $south_pin_pitch}]
    if {$slot % 2 == 0} {
        place_pin -pin_name $name -layer M4 -location [list $x 0.060] -pin_size {0.144 0.120}
    } else {
        place_pin -pin_name $name -layer M6 -location [list $x 0.080] -pin_size {0.192 0.160}
    }
    dict set south_used $slot 1
}

# Clocks, resets and AXI sit together at the middle, beside the control unit.
set south_names [list clk axi_clk rst_n axi_rst_n scan_en]
foreach port [lsort -dictionary [lmap p [get_ports s_axi_*] {get_name $p}]] {
    lappend south_names $port
}
set slot [expr {int(($die_width / 2 - $m) / $south_pin_pitch) - [llength $south_names] / 2}]
foreach name $south_names {
    south_pin $name $slot
    incr slot
}

# Each chain enters and leaves at the foot of its own strip of the die, on
# the nearest free slot.
set strip [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach {name share} [list "scan_in\[$chain\]" 0.25 "scan_out\[$chain\]" 0.75] {
        set ideal [expr {int(($chain + $share) * $strip / $south_pin_pitch)}]
        for {set step 0} {[dict exists $south_used [expr {$ideal + $step}]]} {incr step} {}
        south_pin $name [expr {$ideal + $step}]
    }
}

# link pins
# Each ingress link, and each egress link, keeps its pins together on the
# northern half, link 0 northmost.
set link_top [expr {$die_height - $m}]
set link_span [expr {($link_top - $die_height / 2) / 16.0}]
for {set link 0} {$link < 16} {incr link} {
    set y2 [expr {$link_top - $link * $link_span}]
    set y1 [expr {$y2 - $link_span}]
    set west [list "in_valid\[$link\]" "in_ready\[$link\]"]
    for {set bit [expr {42 * $link}]} {$bit < 42 * ($link + 1)} {incr bit} {
        lappend west "in_record\[$bit\]"
    }
    set east [list "out_valid\[$link\]" "out_ready\[$link\]"]
    for {set bit [expr {34 * $link}]} {$bit < 34 * ($link + 1)} {incr bit} {
        lappend east "out_ack\[$bit\]"
    }
    set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $y1 $y2]
    set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $y1 $y2]
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# placement regions
# Groups pull each unit towards its place in the data flow. Global placement
# keeps each group inside its region, and the placement stage releases them
# before repair. A region is one box or several.
proc unit_cells {patterns} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc cells_area {cells} {
    global dbu
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {$twin ne ""} { set master $twin }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

proc add_region {name boxes patterns} {
    global block dbu m core_right core_top
    set region [odb::dbRegion_create $block $name]
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $m)}]
        set y1 [expr {max($y1, $m)}]
        set x2 [expr {min($x2, $core_right)}]
        set y2 [expr {min($y2, $core_top)}]
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $name]
    set cells [unit_cells $patterns]
    foreach inst $cells { $group addInst $inst }
    puts [format "region %-10s %8.1f um2 %6d cells %8.1f um2 of cells" $name $area [llength $cells] [cells_area $cells]]
}

# Small units get a box sized for their cells at this fill.
set region_fill 0.6

# Each pass-through station stands as tall as the flit pins, so the bus stays straight.
set pt_right 0
foreach {unit plan_x} [list u_pt_a $pt_a_x u_pt_b $pt_b_x] {
    set x [expr {$plan_x * $scale}]
    set width [expr {[cells_area [unit_cells [list "^$unit\\."]]] / ($pt_top - $m) / $region_fill}]
    add_region $unit [list [list [expr {$x - $width / 2}] $m [expr {$x + $width / 2}] $pt_top]] [list "^$unit\\."]
    if {$unit eq "u_pt_a"} { set pt_a_left [expr {$x - $width / 2}] }
    if {$unit eq "u_pt_b"} { set pt_b_right [expr {$x + $width / 2}] }
}

# The control unit sits at the middle of the south edge, by its pins.
set control_x [expr {$die_width / 2}]
set width [expr {sqrt([cells_area [unit_cells {{^u_control\.}}]] / $region_fill * 2)}]
add_region control [list [list [expr {$control_x - $width / 2}] $m [expr {$control_x + $width / 2}] [expr {$m + $width / 2}]]] \
    {{^u_control\.}}

# The west logic also takes the southern band up to station A, where the
# pass-through leaves room.
add_region west [list [list $m $m $west_x $core_top] [list $west_x $m [expr {$pt_a_left - 1}] $pt_top]] \
    {{^u_ingress\.} {^u_cmd_slot\.} {^g_bank\[\d+\]\.u_arbiter\.}}

# Release 1.3 (make hot-full sets EAST_REGION_BAND) has twelve slots in each
# east buffer, which fill the east region alone to 99%, so the east logic also
# takes the southern band back to station B, as the west logic does to
# station A.
set east_boxes [list [list $east_x $m $core_right $core_top]]
if {[info exists ::env(EAST_REGION_BAND)] && $::env(EAST_REGION_BAND) eq "1"} {
    lappend east_boxes [list [expr {$pt_b_right + 1}] $m $east_x $pt_top]
}
add_region east $east_boxes {{^g_bank\[\d+\]\.u_east_buffer\.} {^g_link\[}}

# Above the pass-through band lies a band of bus stations, return stations
# below and crossbar stations above, and above that the bank pipelines under
# their macros. The bands keep the regions apart, as each region is a fence to
# the legalizer.
set return_top [expr {$pt_top + $station_height}]
set xbar_top [expr {$return_top + $station_height}]
for {set bank 0} {$bank < $bank_columns} {incr bank} {
    set x [column_centre $bank]
    add_region bank_$bank [list [list [expr {$x - $column_pitch / 2}] $xbar_top [expr {$x + $column_pitch / 2}] $core_top]] \
        [list "^g_bank\\\[$bank\\\]\\.u_bank\\."]
    set xbar_x [expr {($west_x + $x) / 2}]
    add_region xbar_$bank [list [list [expr {$xbar_x - $station_width / 2}] $return_top \
        [expr {$xbar_x + $station_width / 2}] $xbar_top]] [list "^g_bank\\\[$bank\\\]\\.u_xbar_station\\."]
    set return_x [expr {($x + $east_x) / 2}]
    add_region return_$bank [list [list [expr {$return_x - $station_width / 2}] $pt_top \
        [expr {$return_x + $station_width / 2}] $return_top]] \
        [list "^g_bank\\\[$bank\\\]\\.u_(ack|credit|stop)_station\\."]
}

# Glue logic at the top joins the region that most of its neighbours are in,
# since each region is a fence that would keep it out.
for {set pass 0} {$pass < 3} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set votes {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set terms [$net getITerms]
            if {[llength $terms] > 40} continue
            foreach other $terms {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} { dict incr votes [$group getName] }
            }
        }
        if {![dict size $votes]} continue
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        [$block findGroup $best] addInst $inst
        incr joined
    }
    puts "glue cells joined to regions: $joined"
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 -halo_width_y 0

# power grid
source $flow_dir/pdn.tcl

# scan cells
scan_swap $block
global_connect

file mkdir $build_dir/floorplan
report_cells_by_unit $build_dir/floorplan/units.txt

write_db $build_dir/floorplan/ackagg.odb
write_def $build_dir/floorplan/ackagg.def

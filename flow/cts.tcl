# ackagg clock trees: clk and axi_clk from the south pins, macros on the
# register tree, chains along its leaves, then setup and hold repair at both
# corners

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl

read_db $build_dir/place/ackagg.odb
load_design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/cts
file mkdir $reports

# macros off the tree
# The tree builder gives macros a tree of their own, balanced apart from the
# registers. Their clock pins are taken off before the tree is built and hung
# on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set term [$inst findITerm $pin]
        set net [$term getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $inst $pin [$net getName]]
        $term disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off the tree"

# trees
set_cts_config -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival of the registers, which
# the constraints read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]

# macros on the register tree
# Each macro gets a buffer of its own in the channel beside its clock pins. It
# hangs on a tree net near the macro whose arrival, with the buffer's delay,
# comes closest to the mean arrival of the registers less a lead.
#
# The register file wants 50 ps of hold at its inputs and gives its read data
# 218 ps after the clock, so it is clocked ahead of the registers that write
# and read it. A lead of 80 ps at the slow corner is about 50 ps at the fast
# one, where the write side's hold binds, and the write side had 190 ps of
# setup to spare in run R3.
set macro_lead 80

proc tree_nets {roots} {
    set found {}
    set queue $roots
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    dict values $found
}

# Midpoint of the early and late rising arrival at a pin, slow corner unless named.
proc rise_arrival {pin_name {scene slow}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# net name -> {net x y arrival} for every tree net driven by a buffer
set taps_of_tree {}
foreach net [tree_nets [list [$block findNet clk]]] {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        set arrival [rise_arrival "[$driver getName]/Y"]
        if {$arrival eq ""} continue
        lassign [$term getAvgXY] found x y
        dict set taps_of_tree [$net getName] [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
    }
}

# A tap hangs on a branch of the tree nets nearest to it: those nets and the
# nets above them, as {net arrival}. A net higher up is driven from farther
# away but already reaches the area.
proc branch_nets {x y {count 4}} {
    global taps_of_tree
    set near {}
    dict for {name entry} $taps_of_tree {
        lassign $entry net net_x net_y arrival
        lappend near [list $name [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    }
    set branch {}
    foreach item [lrange [lsort -real -index 1 $near] 0 [expr {$count - 1}]] {
        set name [lindex $item 0]
        while {[dict exists $taps_of_tree $name] && ![dict exists $branch $name]} {
            lassign [dict get $taps_of_tree $name] net net_x net_y arrival
            dict set branch $name [list $net $arrival]
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq ""} break
            set name [[[$driver findITerm A] getNet] getName]
        }
    }
    dict values $branch
}

# Release 1.3 (make hot-full) sets MACRO_TAP_STAGGER to lower each state
# macro's tap by that many um. The two taps of a column draw about 48 uA each,
# and at the pin height they shared one channel rail pair, which has a single
# stack up to M8. That row set the worst static drop of the band.
set macro_tap_stagger 0
if {[info exists ::env(MACRO_TAP_STAGGER)] && $::env(MACRO_TAP_STAGGER) ne ""} {
    set macro_tap_stagger $::env(MACRO_TAP_STAGGER)
}

set macro_taps {}
foreach inst [lsort -unique [lmap entry $macro_clocks { lindex $entry 0 }]] {
    set term [$inst findITerm [lindex $macro_clock_pins 0]]
    lassign [$term getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? -1 : 1}]
    set tap_x [expr {$pin_x + $side * $macro_tap_offset}]
    set tap_y [expr {$side < 0 ? $pin_y - $macro_tap_stagger : $pin_y}]
    set aim [expr {$core_mean - $macro_lead - $macro_tap_delay}]
    set net [lindex [lsort -real -index 1 [lmap entry [branch_nets $tap_x $tap_y] {
        list [lindex $entry 0] [expr {abs([lindex $entry 1] - $aim)}]
    }]] 0 0]
    set pins {}
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] connect $net
        lappend pins "[$inst getName]/$pin"
    }
    set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
    insert_buffer -buffer_cell $macro_tap_cell -load_pins $pins -location [list $tap_x $tap_y] \
        -buffer_name clock_macro_$name -net_name clock_macro_$name
    set tap [net_driver [[$inst findITerm [lindex $macro_clock_pins 0]] getNet]]
    insert_buffer -buffer_cell $macro_tap_cell -load_pins [list "[$tap getName]/A"] -location [list $tap_x $tap_y] \
        -buffer_name clock_macro_feed_$name -net_name clock_macro_feed_$name
    lappend macro_taps [list $inst $tap_x $tap_y [net_driver [[$tap findITerm A] getNet]]]
}
detailed_placement
estimate_parasitics -placement

# The buffer's delay grows with the wire from a net higher up, so each
# macro tries the nets of its branches that could come near the aim, as
# measured, and keeps the closest. A feed buffer stands at the point of the
# tree net nearest to the macro and drives the way to the tap, so that the
# long wire loads neither the tree net nor the registers below it. Taps that
# share a net change each other's wire, so a second round measures again.
proc nearest_point {net x y dbu skip} {
    set best {}
    set best_distance 1e30
    foreach term [$net getITerms] {
        if {[$term getInst] eq $skip} continue
        lassign [$term getAvgXY] found term_x term_y
        set distance [expr {abs($term_x - $x * $dbu) + abs($term_y - $y * $dbu)}]
        if {$distance < $best_distance} {
            set best [list [expr {int($term_x)}] [expr {int($term_y)}]]
            set best_distance $distance
        }
    }
    return $best
}

set macro_aim [expr {$core_mean - $macro_lead}]
for {set round 0} {$round < 2} {incr round} {
    foreach entry $macro_taps {
        lassign $entry inst tap_x tap_y feed
        set pin "[$inst getName]/[lindex $macro_clock_pins 0]"
        set input [$feed findITerm A]
        set kept [$input getNet]
        set kept_place [$feed getLocation]
        set kept_miss [expr {abs([rise_arrival $pin] - $macro_aim)}]
        foreach candidate [branch_nets $tap_x $tap_y] {
            lassign $candidate net arrival
            if {$arrival > $macro_aim || $arrival < $macro_aim - 100} continue
            $input disconnect
            $feed setLocation {*}[nearest_point $net $tap_x $tap_y $dbu $feed]
            $input connect $net
            estimate_parasitics -placement
            set miss [expr {abs([rise_arrival $pin] - $macro_aim)}]
            if {$miss < $kept_miss} {
                set kept $net
                set kept_place [$feed getLocation]
                set kept_miss $miss
            }
        }
        if {[$input getNet] ne $kept} {
            $input disconnect
            $input connect $kept
        }
        $feed setLocation {*}$kept_place
        estimate_parasitics -placement
    }
}
foreach entry $macro_taps {
    set inst [lindex $entry 0]
    puts [format "clock tree: %s at %.1f ps, registers at %.1f ps, aim %.1f ps" [$inst getName] \
        [rise_arrival "[$inst getName]/[lindex $macro_clock_pins 0]"] $core_mean $macro_aim]
}
report_cts -out_file $reports/cts.txt

# axi_clk follows clk
# Both clocks leave one root outside the block with their rising edges aligned
# at the pins. The AXI tree is far shallower, so buffers at its root delay it
# to the mean arrival of clk, and paths between the two clocks keep the
# alignment that the pins have.
set axi_port [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] found pin_x pin_y
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$core_mean - [mean_clock_arrival axi_clk slow]}]
    puts [format "clock tree: axi_clk %.1f ps before clk" $gap]
    if {$gap < $axi_delay_step / 2} break
    insert_buffer -buffer_cell $axi_delay_cell -net [[$axi_port getNet] getName] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 2.0}]] \
        -buffer_name clock_axi_delay -net_name clock_axi_delay
    estimate_parasitics -placement
}

# scan chains along the leaves
# Restitched now, so that hold repair below sees the new order. Leaves are
# ranked by their arrival at the fast corner, where hold is repaired.
set leaf_arrivals {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $leaf_arrivals $leaf]} continue
    set arrival [rise_arrival "[$inst getName]/CLK" fast]
    if {$arrival eq ""} { error "no clock arrival at [$inst getName]/CLK" }
    dict set leaf_arrivals $leaf $arrival
}
scan_restitch $block $scan_chains $lockup_cell $leaf_arrivals
detailed_placement
read_sdc $sdc_func
estimate_parasitics -placement
report_stage_timing $reports/pre_repair.txt

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage_timing $reports/timing.txt
report_cells_by_unit $reports/units.txt
report_paths_by_unit $reports/paths_by_unit.txt

write_db $build_dir/cts/ackagg.odb
write_def $build_dir/cts/ackagg.def

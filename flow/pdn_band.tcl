# ackagg power grid: M8 bars across the macro band
#
# No cell rail runs over a macro, so the band had no M8 of its own, and a macro
# whose M9 straps had no bump above them drew its current down into the logic
# and back up again. Bars of both nets now run across the whole band and join
# every M9 strap of their net that crosses them. The other net's via stacks
# pass through holes cut in each bar.

set tech [$db getTech]
set m8 [$tech findLayer M8]
set bar_height [expr {round($band_bar_height * $dbu)}]
set bar_gap [expr {round($band_bar_gap * $dbu)}]
set hole_clearance [expr {round($band_hole_clearance * $dbu)}]

# band
# It spans the macros in x and from their lower edge to the core's top in y.
set band_x1 1e12
set band_x2 -1e12
set band_y1 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band_x1 [expr {min($band_x1, [$box xMin])}]
    set band_x2 [expr {max($band_x2, [$box xMax])}]
    set band_y1 [expr {min($band_y1, [$box yMin])}]
}
set band_y2 [[$block getCoreArea] yMax]
if {$band_x2 < $band_x1} { error "power grid: no macro found for the band" }

# strips over the band's rails give way to the bars
set removed 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} continue
            if {[$box xMax] <= $band_x1 || [$box xMin] >= $band_x2} continue
            if {[$box yMax] <= $band_y1 - $bar_gap || [$box yMin] >= $band_y2} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}

# M8 pads of every via stack in the band, by net
foreach name {VDD VSS} {
    set pads($name) {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            if {[$box xMax] <= $band_x1 || [$box xMin] >= $band_x2 || [$box yMax] <= $band_y1} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] via_x via_y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $m8} continue
                lappend pads($name) [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                    [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
            }
        }
    }
}

# bars
# They alternate between the nets from the band's lower edge, a bar gap above
# the last rail strip below it. A bar is cut into rectangles around the holes,
# and a hole that comes closer than a gap to the bar's edge opens it there.
set min_piece [expr {round(0.04 * $dbu)}]
set bars 0
set pieces 0
set holes 0
set y [expr {$band_y1 + $bar_gap}]
set net_index 0
while {$y + $bar_height <= $band_y2} {
    set name [lindex {VDD VSS} [expr {$net_index % 2}]]
    set other [lindex {VSS VDD} [expr {$net_index % 2}]]
    set wire [lindex [[$block findNet $name] getSWires] 0]
    set top [expr {$y + $bar_height}]

    set cuts {}
    foreach pad $pads($other) {
        lassign $pad x1 y1 x2 y2
        set x1 [expr {$x1 - $hole_clearance}]
        set x2 [expr {$x2 + $hole_clearance}]
        set y1 [expr {$y1 - $hole_clearance}]
        set y2 [expr {$y2 + $hole_clearance}]
        if {$y2 <= $y || $y1 >= $top || $x2 <= $band_x1 || $x1 >= $band_x2} continue
        if {$y1 - $y < $min_piece} { set y1 $y }
        if {$top - $y2 < $min_piece} { set y2 $top }
        lappend cuts [list $x1 $y1 $x2 $y2]
        incr holes
    }

    set levels [list $y $top]
    foreach cut $cuts { lappend levels [lindex $cut 1] [lindex $cut 3] }
    set levels [lsort -integer -unique $levels]
    for {set i 0} {$i < [llength $levels] - 1} {incr i} {
        set lo [lindex $levels $i]
        set hi [lindex $levels [expr {$i + 1}]]
        if {$lo < $y || $hi > $top} continue
        set blocked {}
        foreach cut $cuts {
            lassign $cut x1 y1 x2 y2
            if {$y1 < $hi && $y2 > $lo} { lappend blocked [list $x1 $x2] }
        }
        set x $band_x1
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span x1 x2
            if {$x1 - $x >= $min_piece} {
                odb::dbSBox_create $wire $m8 $x $lo $x1 $hi STRIPE
                incr pieces
            }
            set x [expr {max($x, $x2)}]
        }
        if {$band_x2 - $x >= $min_piece} {
            odb::dbSBox_create $wire $m8 $x $lo $band_x2 $hi STRIPE
            incr pieces
        }
    }
    incr bars
    incr net_index
    set y [expr {$top + $bar_gap}]
}
puts "power grid: $bars M8 bars across the macro band in $pieces pieces around $holes holes, $removed rail strips removed"

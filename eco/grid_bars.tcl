# Grid ECO: M8 bars on the band's remaining rail rows
#
# The released grid leaves a rail row of the band without a bar when a macro
# stack pad of its own net would stick out of the bar by less than the 40 nm
# step rule, or when any shape of the other net stands within the 40 nm
# spacing. Here such a row gets its bar in pieces. A piece over a macro is
# widened to take in the pads of its own net, and a widened piece stays
# clear of the rail strips at the macro's sides, because a change of width
# shorter than 40 nm is itself a step. Every piece is cut back to 40 nm short
# of a shape of the other net, and a piece that reaches no M9 of its net
# through V8 is left out.
#
# Needs: block, dbu, mesh_strip_width (um), stack_cut_pitch (um), band_reach (um).

set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set via89 [$tech findVia VIA89]
set half [expr {round($mesh_strip_width * $dbu / 2)}]
set spacing [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round($stack_cut_pitch * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]
set cut_clear [expr {round(0.097 * $dbu)}]
set cut_row [expr {round(0.057 * $dbu)}]
set shortest_piece [expr {round(1.0 * $dbu)}]
set bucket [expr {round(0.5 * $dbu)}]

# band and macro columns
set band_x1 1e12
set band_x2 -1e12
set band_y1 1e12
set macro_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band_x1 [expr {min($band_x1, [$box xMin])}]
    set band_x2 [expr {max($band_x2, [$box xMax])}]
    set band_y1 [expr {min($band_y1, [$box yMin])}]
    lappend macro_spans [list [$box xMin] [$box xMax]]
}
if {$band_x2 < $band_x1} { error "grid ECO: no macro found for the band" }
set core [$block getCoreArea]
set band_y2 [$core yMax]
set band_x1 [expr {max([$core xMin], $band_x1 - round($band_reach * $dbu))}]
set band_x2 [expr {min([$core xMax], $band_x2 + round($band_reach * $dbu))}]
set macro_spans [lsort -integer -index 0 -unique $macro_spans]

# M8 shapes by row bucket, V8 cuts, rails and M9 in the band
proc add_m8 {name x1 y1 x2 y2} {
    global m8_rows bucket
    for {set row [expr {($y1 - 200) / $bucket}]} {$row <= ($y2 + 200) / $bucket} {incr row} {
        dict lappend m8_rows $row [list $name $x1 $y1 $x2 $y2]
    }
}
set m8_rows [dict create]
set cut_grid [dict create]
set bars_at {}
foreach name {VDD VSS} {
    set rails($name) {}
    set net_straps($name) {}
}
proc cut_cell {x y} {
    global cut_clear
    return "[expr {$x / $cut_clear}],[expr {$y / $cut_clear}]"
}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                if {$layer eq $m8} {
                    if {$y2 < $band_y1 - 1000} continue
                    add_m8 $name $x1 $y1 $x2 $y2
                    # a released bar, whole or cut back at the macros
                    if {$x1 == $band_x1 && $x2 - $x1 > 10 * $dbu} { lappend bars_at "$name,[expr {($y1 + $y2) / 2}]" }
                } elseif {$layer eq $m2 && $x2 > $band_x1 && $x1 < $band_x2 && $y1 >= $band_y1 && $y2 <= $band_y2} {
                    lappend rails($name) [expr {($y1 + $y2) / 2}]
                } elseif {$layer eq $m9 && $y2 > $band_y1 && $x2 > $band_x1 && $x1 < $band_x2} {
                    lappend net_straps($name) [list $x1 $y1 $x2 $y2]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] via_x via_y
            if {$via_y < $band_y1 - 1000} continue
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set x1 [expr {$via_x + [$shape xMin]}]
                set y1 [expr {$via_y + [$shape yMin]}]
                set x2 [expr {$via_x + [$shape xMax]}]
                set y2 [expr {$via_y + [$shape yMax]}]
                if {$layer eq $m8} {
                    add_m8 $name $x1 $y1 $x2 $y2
                } elseif {$layer eq $v8} {
                    set cx [expr {($x1 + $x2) / 2}]
                    set cy [expr {($y1 + $y2) / 2}]
                    dict lappend cut_grid [cut_cell $cx $cy] [list $cx $cy]
                }
            }
        }
    }
}

proc cut_is_free {x y} {
    global cut_grid cut_clear
    set column [expr {$x / $cut_clear}]
    set row [expr {$y / $cut_clear}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $cut_grid $key]} continue
            foreach cut [dict get $cut_grid $key] {
                if {abs([lindex $cut 0] - $x) < $cut_clear && abs([lindex $cut 1] - $y) < $cut_clear} { return 0 }
            }
        }
    }
    return 1
}

# M8 shapes near a box, each with its net
proc m8_near {x1 y1 x2 y2} {
    global m8_rows bucket spacing
    set found {}
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        if {![dict exists $m8_rows $row]} continue
        foreach shape [dict get $m8_rows $row] {
            lassign $shape name sx1 sy1 sx2 sy2
            if {$sx2 + $spacing <= $x1 || $sx1 - $spacing >= $x2} continue
            if {$sy2 + $spacing <= $y1 || $sy1 - $spacing >= $y2} continue
            lappend found $shape
        }
    }
    return [lsort -unique $found]
}

# x spans left of a piece once the blocked spans are taken out
proc cut_out {from to blocked} {
    set pieces [list [list $from $to]]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span bx1 bx2
        set next {}
        foreach piece $pieces {
            lassign $piece px1 px2
            if {$bx2 <= $px1 || $bx1 >= $px2} {
                lappend next $piece
                continue
            }
            if {$bx1 > $px1} { lappend next [list $px1 $bx1] }
            if {$bx2 < $px2} { lappend next [list $bx2 $px2] }
        }
        set pieces $next
    }
    return $pieces
}

# Whether a shape of the bar's own net joins the piece without a short step.
# It may lie inside the piece, share its height, or keep the spacing.
proc joins_cleanly {shape x1 y1 x2 y2} {
    global spacing
    lassign $shape name sx1 sy1 sx2 sy2
    if {$sx1 >= $x1 && $sx2 <= $x2 && $sy1 >= $y1 && $sy2 <= $y2} { return 1 }
    if {$sy1 == $y1 && $sy2 == $y2} { return 1 }
    if {$sx2 + $spacing <= $x1 || $sx1 - $spacing >= $x2} { return 1 }
    if {$sy2 + $spacing <= $y1 || $sy1 - $spacing >= $y2} { return 1 }
    return 0
}

# pieces of one span of a rail row, cut around what they may not meet
# The cut is done three times over, since a cut can expose a pad that the
# span had taken in.
proc span_pieces {name x1 x2 y1 y2} {
    global spacing shortest_piece
    set work [list [list $x1 $x2]]
    for {set round 0} {$round < 3} {incr round} {
        set next {}
        foreach piece $work {
            lassign $piece px1 px2
            set blocked {}
            foreach shape [m8_near $px1 $y1 $px2 $y2] {
                lassign $shape other sx1 sy1 sx2 sy2
                if {$other eq $name && [joins_cleanly $shape $px1 $y1 $px2 $y2]} continue
                lappend blocked [list [expr {$sx1 - $spacing}] [expr {$sx2 + $spacing}]]
            }
            foreach part [cut_out $px1 $px2 $blocked] {
                if {[lindex $part 1] - [lindex $part 0] >= $shortest_piece} { lappend next $part }
            }
        }
        set work $next
    }
    return [lmap piece $work { list {*}$piece $y1 $y2 }]
}

proc total_length {pieces} {
    set length 0
    foreach piece $pieces { incr length [expr {[lindex $piece 1] - [lindex $piece 0]}] }
    return $length
}

# pieces of one rail row
# A span over a macro is tried both widened over its own pads and at the
# strips' height with those pads cut out, and keeps the longer result.
proc row_pieces {name y} {
    global band_x1 band_x2 macro_spans half spacing widened_pieces
    set spans {}
    set x $band_x1
    foreach macro $macro_spans {
        lassign $macro mx1 mx2
        lappend spans [list $x $mx1 0] [list $mx1 $mx2 1]
        set x $mx2
    }
    lappend spans [list $x $band_x2 0]

    set y1 [expr {$y - $half}]
    set y2 [expr {$y + $half}]
    set pieces {}
    foreach span $spans {
        lassign $span x1 x2 over_macro
        set narrow [span_pieces $name $x1 $x2 $y1 $y2]
        if {$over_macro} {
            set wide_y1 $y1
            set wide_y2 $y2
            foreach shape [m8_near $x1 $y1 $x2 $y2] {
                lassign $shape other sx1 sy1 sx2 sy2
                if {$other ne $name || $sx1 < $x1 || $sx2 > $x2} continue
                set wide_y1 [expr {min($wide_y1, $sy1)}]
                set wide_y2 [expr {max($wide_y2, $sy2)}]
            }
            if {$wide_y1 != $y1 || $wide_y2 != $y2} {
                set wide [span_pieces $name $x1 $x2 $wide_y1 $wide_y2]
                if {[total_length $wide] > [total_length $narrow]} {
                    set narrow $wide
                    incr widened_pieces [llength $wide]
                }
            }
        }
        lappend pieces {*}$narrow
    }

    # Pieces of unequal height that touch would leave a short step, so the
    # one at the strips' height stops short of the other.
    for {set k 0} {$k < [llength $pieces] - 1} {incr k} {
        lassign [lindex $pieces $k] ax1 ax2 ay1 ay2
        lassign [lindex $pieces [expr {$k + 1}]] bx1 bx2 by1 by2
        if {$ax2 + $spacing <= $bx1 || ($ay1 == $by1 && $ay2 == $by2)} continue
        if {$ay2 - $ay1 <= $by2 - $by1} {
            lset pieces $k 1 [expr {$bx1 - $spacing}]
        } else {
            lset pieces [expr {$k + 1}] 0 [expr {$ax2 + $spacing}]
        }
    }
    return [lmap piece $pieces { if {[lindex $piece 1] - [lindex $piece 0] < $::shortest_piece} continue; set piece }]
}

# Neighbouring pieces of equal height are joined into one shape.
proc merge_pieces {pieces} {
    set merged {}
    foreach piece $pieces {
        lassign $piece x1 x2 y1 y2
        set last [expr {[llength $merged] - 1}]
        if {$last >= 0} {
            lassign [lindex $merged $last] lx1 lx2 ly1 ly2
            if {$lx2 == $x1 && $ly1 == $y1 && $ly2 == $y2} {
                lset merged $last 1 $x2
                continue
            }
        }
        lappend merged [list $x1 $x2 $y1 $y2]
    }
    return $merged
}

# bars
set rows_done 0
set rows_skipped 0
set shapes_added 0
set widened_pieces 0
set dropped 0
set cuts_added 0
foreach name {VDD VSS} {
    set wire [lindex [[$block findNet $name] getSWires] 0]
    foreach y [lsort -integer -unique $rails($name)] {
        if {"$name,$y" in $bars_at} continue
        set shapes [merge_pieces [row_pieces $name $y]]
        set drawn 0
        foreach shape $shapes {
            lassign $shape x1 x2 y1 y2
            # V8 cuts in two rows where the piece crosses M9 of its net
            set cuts {}
            foreach strap $net_straps($name) {
                lassign $strap sx1 sy1 sx2 sy2
                if {$sy1 > $y1 || $sy2 < $y2} continue
                set from [expr {max($sx1, $x1) + $cut_half + $spacing}]
                set to [expr {min($sx2, $x2) - $cut_half - $spacing}]
                for {set x $from} {$x <= $to} {incr x $cut_pitch} {
                    foreach cut_y [list [expr {$y - $cut_row}] [expr {$y + $cut_row}]] {
                        if {[cut_is_free $x $cut_y]} { lappend cuts [list $x $cut_y] }
                    }
                }
            }
            if {![llength $cuts]} {
                incr dropped
                continue
            }
            odb::dbSBox_create $wire $m8 $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
            add_m8 $name $x1 $y1 $x2 $y2
            foreach cut $cuts {
                lassign $cut x cut_y
                if {![cut_is_free $x $cut_y]} continue
                odb::dbSBox_create $wire $via89 $x $cut_y STRIPE
                dict lappend cut_grid [cut_cell $x $cut_y] [list $x $cut_y]
                incr cuts_added
            }
            incr shapes_added
            incr drawn
        }
        if {$drawn} { incr rows_done } else { incr rows_skipped }
    }
}
puts "grid ECO: M8 bars on $rows_done more rail rows of the band ($shapes_added shapes, $widened_pieces pieces widened over pads), $rows_skipped rows still without, $dropped pieces with no V8, $cuts_added V8 cuts"

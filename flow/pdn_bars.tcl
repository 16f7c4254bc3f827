# ackagg power grid: M8 bars across the macro band
#
# No cell rail runs over a macro, so the band had no M8 of its own, and a macro
# whose M9 straps have no bump over them drew its current down into the logic,
# sideways through the rail strips and up again. Each rail strip in the band's
# channels is carried on across the whole band as a bar of its own net, at its
# own width, so that in the channels it lies exactly on the strip and keeps the
# strips' clearances. A bar that would come within the spacing of the other
# net's M8 (the stacks down to the macros' pins), or would meet a stack pad of
# its own net with a step shorter than that spacing, is left out rather than cut,
# and every bar is tied to each M9 strap of its net that it crosses by V8 cuts.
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

# band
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
set core [$block getCoreArea]
set band_x1 [expr {max([$core xMin], $band_x1 - round($band_reach * $dbu))}]
set band_x2 [expr {min([$core xMax], $band_x2 + round($band_reach * $dbu))}]

# M8 shapes and V8 cuts by net
foreach name {VDD VSS} {
    set m8_boxes($name) {}
    set rails($name) {}
}
set cuts {}
set cut_grid {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                if {$layer eq $m8} {
                    lappend m8_boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq $m2 && [$box xMax] > $band_x1 && [$box xMin] < $band_x2
                          && [$box yMin] >= $band_y1 && [$box yMax] <= $band_y2} {
                    lappend rails($name) [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] via_x via_y
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set rect [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                    [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
                if {$layer eq $m8} {
                    lappend m8_boxes($name) $rect
                } elseif {$layer eq $v8} {
                    lappend cuts [list [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] \
                        [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]]
                }
            }
        }
    }
}

# M9 straps by net, within the band
foreach name {VDD VSS} {
    set net_straps($name) {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            if {[$box yMax] <= $band_y1 || [$box xMax] <= $band_x1 || [$box xMin] >= $band_x2} continue
            lappend net_straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# V8 cuts by grid cell, for the spacing test
proc cut_cell {x y} {
    upvar cut_clear clear
    return "[expr {$x / $clear}],[expr {$y / $clear}]"
}
foreach cut $cuts { dict lappend cut_grid [cut_cell {*}$cut] $cut }
proc cut_is_free {x y} {
    upvar cut_grid grid cut_clear clear
    set column [expr {$x / $clear}]
    set row [expr {$y / $clear}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $grid $key]} continue
            foreach cut [dict get $grid $key] {
                if {abs([lindex $cut 0] - $x) < $clear && abs([lindex $cut 1] - $y) < $clear} { return 0 }
            }
        }
    }
    return 1
}

# bars
set bars 0
set skipped 0
set placed 0
foreach name {VDD VSS} other {VSS VDD} {
    set wire [lindex [[$block findNet $name] getSWires] 0]
    foreach y [lsort -integer -unique $rails($name)] {
        set y1 [expr {$y - $half}]
        set y2 [expr {$y + $half}]
        set clash 0
        foreach rect $m8_boxes($other) {
            lassign $rect x1 ry1 x2 ry2
            if {$x2 + $spacing <= $band_x1 || $x1 - $spacing >= $band_x2} continue
            if {$ry2 + $spacing <= $y1 || $ry1 - $spacing >= $y2} continue
            set clash 1
            break
        }
        # A shape of the bar's own net must merge with it without a step
        # shorter than the spacing, or keep the spacing from it.
        foreach rect $m8_boxes($name) {
            if {$clash} break
            lassign $rect x1 ry1 x2 ry2
            if {$x2 + $spacing <= $band_x1 || $x1 - $spacing >= $band_x2} continue
            if {$ry2 + $spacing <= $y1 || $ry1 - $spacing >= $y2} continue
            if {$ry2 <= $y1 || $ry1 >= $y2} { set clash 1; break }
            foreach step [list [expr {$y1 - $ry1}] [expr {$ry2 - $y2}]] {
                if {$step > 0 && $step < $spacing} { set clash 1 }
            }
        }
        if {$clash} { incr skipped; continue }
        odb::dbSBox_create $wire $m8 $band_x1 $y1 $band_x2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
        incr bars

        # V8 cuts in two rows wherever the bar crosses a strap of its net
        foreach strap $net_straps($name) {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sy1 > $y1 || $sy2 < $y2} continue
            set from [expr {max($sx1, $band_x1) + $cut_half + $spacing}]
            set to [expr {min($sx2, $band_x2) - $cut_half - $spacing}]
            for {set x $from} {$x <= $to} {incr x $cut_pitch} {
                foreach cut_y [list [expr {$y - $cut_row}] [expr {$y + $cut_row}]] {
                    if {![cut_is_free $x $cut_y]} continue
                    odb::dbSBox_create $wire $via89 $x $cut_y STRIPE
                    dict lappend cut_grid [cut_cell $x $cut_y] [list $x $cut_y]
                    incr placed
                }
            }
        }
    }
}
puts "power grid: $bars M8 bars across the macro band, $skipped rail rows left without one, $placed V8 cuts"

# Grid ECO: M8 plates over the macros at their supply pin pitch
#
# A macro's M4 supply pins alternate VDD and VSS every 0.384 um, and each
# strap stack lands an M8 pad on its pin row. Bars on the 0.27 um rail rows
# cross those pads at every phase, so over a macro they break into short
# pieces. Here the M8 over each macro follows the pins instead: one plate a
# pin row, on the pin's net, 40 nm from its neighbours, with the stack pads
# inside it. The released bars are cut back to 40 nm outside each macro, and
# their V8 cuts over it go with them. A plate joins the M9 of its net through
# three rows of V8 cuts wherever it crosses a strap or strip.
#
# Needs: block, dbu. Runs before eco/grid_bars.tcl, which then fills the
# rail rows outside the macros.

set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set spacing [expr {round(0.04 * $dbu)}]
set pin_pitch [expr {round(0.384 * $dbu)}]
set plate_half [expr {($pin_pitch - $spacing) / 2}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]
set cut_rows [list [expr {-round(0.097 * $dbu)}] 0 [expr {round(0.097 * $dbu)}]]

# macros and their supply pin rows
# The pins run the macro's full width, so only their y matters, and the
# macros stand in N or FN, which keeps the master's y.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set rows {}
    foreach name {VDD VSS} {
        foreach mpin [[$master findMTerm $name] getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend rows [list $name [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -integer -index 1 $rows]]
}
if {![llength $macros]} { error "grid ECO: no macro found for the plates" }

# released bars: cut back outside the macros, with their cuts over them
set cut_back 0
set cuts_removed 0
foreach name {VDD VSS} {
    set wire [lindex [[$block findNet $name] getSWires] 0]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne $via89} continue
                lassign [$box getViaXY] x y
                foreach macro $macros {
                    lassign $macro mx1 my1 mx2 my2
                    if {$x > $mx1 - $spacing && $x < $mx2 + $spacing && $y > $my1 && $y < $my2} {
                        odb::dbSBox_destroy $box
                        incr cuts_removed
                        break
                    }
                }
                continue
            }
            if {[$box getTechLayer] ne $m8 || [$box xMax] - [$box xMin] < 100 * $dbu} continue
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set crossed {}
            foreach macro $macros {
                lassign $macro mx1 my1 mx2 my2
                if {$x2 <= $mx1 || $x1 >= $mx2 || $y2 <= $my1 || $y1 >= $my2} continue
                lappend crossed [list [expr {$mx1 - $spacing}] [expr {$mx2 + $spacing}]]
            }
            if {![llength $crossed]} continue
            odb::dbSBox_destroy $box
            set from $x1
            foreach span [lsort -integer -index 0 $crossed] {
                lassign $span cx1 cx2
                if {$cx1 > $from} {
                    odb::dbSBox_create $swire $m8 $from $y1 $cx1 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
                }
                set from [expr {max($from, $cx2)}]
            }
            if {$from < $x2} {
                odb::dbSBox_create $swire $m8 $from $y1 $x2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
            }
            incr cut_back
        }
    }
}

# M9 of each net over the macros
foreach name {VDD VSS} {
    set net_m9($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend net_m9($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# plates and their cuts
# The stacks' own V8 cuts lie on the pin rows under the released straps, so
# a plate's cuts stay a cut pitch clear of them.
set plates 0
set cuts_added 0
foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2 rows
    set stack_cuts {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getTechVia] eq $via89} continue
                lassign [$box getViaXY] x y
                if {$x < $mx1 || $x > $mx2 || $y < $my1 || $y > $my2} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getName] ne "V8"} continue
                    lappend stack_cuts [list [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}] \
                        [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
    }
    foreach row $rows {
        lassign $row name y
        set y1 [expr {max($my1, $y - $plate_half)}]
        set y2 [expr {min($my2, $y + $plate_half)}]
        set swire [lindex [[$block findNet $name] getSWires] 0]
        odb::dbSBox_create $swire $m8 $mx1 $y1 $mx2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
        incr plates
        foreach strap $net_m9($name) {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sx2 <= $mx1 || $sx1 >= $mx2 || $sy1 > $y1 || $sy2 < $y2} continue
            set from [expr {max($sx1, $mx1) + $cut_half + $spacing}]
            set to [expr {min($sx2, $mx2) - $cut_half - $spacing}]
            for {set x $from} {$x <= $to} {incr x $cut_pitch} {
                foreach offset $cut_rows {
                    set cut_y [expr {$y + $offset}]
                    if {$cut_y - $cut_half < $y1 || $cut_y + $cut_half > $y2} continue
                    set clear 1
                    foreach cut $stack_cuts {
                        if {abs([lindex $cut 0] - $x) < $cut_pitch && abs([lindex $cut 1] - $cut_y) < $cut_pitch} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue
                    odb::dbSBox_create $swire $via89 $x $cut_y STRIPE
                    incr cuts_added
                }
            }
        }
    }
}
puts "grid ECO: $plates M8 plates over [llength $macros] macros, $cut_back released bars cut back ($cuts_removed V8 cuts over the macros removed), $cuts_added V8 cuts"

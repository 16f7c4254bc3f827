# ackagg power grid: wide M9 over the macro band
#
# Each register file draws its current from the M9 straps over it, along a
# band 33.6 um tall that is fed from below. A single 1.6 um strap of each net
# a macro left about 22 mV of drop along the strap alone. Over the band the
# space between the straps is filled with more M9 of their nets: neighbours of
# one net share the space between them, and neighbours of different nets split
# it. Nothing below M9 changes, so the stacks, the signal tracks and the
# router's work stay as they were.
#
# Needs: block, dbu, band_m9_gap (um), a gap that the spacing table allows
# between wide shapes of any width and run length, and band_reach (um), how far
# the band runs on past the outer macros into the logic.

set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set gap [expr {round($band_m9_gap * $dbu)}]

# band
# It spans the macros in x, and in y from their lower edge to the core's top.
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
if {$band_x2 < $band_x1} { error "power grid: no macro found for the band" }
set core [$block getCoreArea]
set band_x1 [expr {max([$core xMin], $band_x1 - round($band_reach * $dbu))}]
set band_x2 [expr {min([$core xMax], $band_x2 + round($band_reach * $dbu))}]

# M9 straps that cross the band, with their net, span and top
set straps {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            if {[$box yMax] <= $band_y1 || [$box yMin] > $band_y1} continue
            if {[$box xMax] <= $band_x1 || [$box xMin] >= $band_x2} continue
            lappend straps [list [$box xMin] [$box xMax] [$box yMax] $name $wire]
        }
    }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 2} { error "power grid: fewer than two M9 straps over the band" }

# top of the band's metal
set top 0
foreach strap $straps { set top [expr {max($top, [lindex $strap 2])}] }

# straps that stay as they are
# A strap closer than the gap to one of the other net keeps its width: joined
# or widened, it would become wide metal and need the gap. Its neighbours then
# stop a gap short of it, whatever their net, since the spacing rules do not
# know nets.
set count [llength $straps]
for {set i 0} {$i < $count} {incr i} {
    set fixed($i) 0
    lassign [lindex $straps $i] x1 x2 strap_top name
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        if {$j < 0 || $j >= $count} continue
        lassign [lindex $straps $j] other_x1 other_x2 other_top other_name
        if {$other_name eq $name} continue
        set free [expr {$j > $i ? $other_x1 - $x2 : $x1 - $other_x2}]
        if {$free < $gap} { set fixed($i) 1 }
    }
}

# groups
# Neighbouring straps of one net that are free to grow form a group, which
# becomes one wide strap over the band. A kept strap is a group of its own.
set groups {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $straps $i] x1 x2 strap_top name wire
    set last [expr {[llength $groups] - 1}]
    if {$last >= 0} {
        lassign [lindex $groups $last] left right group_name group_wire group_fixed members
        if {!$fixed($i) && !$group_fixed && $group_name eq $name} {
            lset groups $last [list $left $x2 $name $wire 0 [expr {$members + 1}]]
            continue
        }
    }
    lappend groups [list $x1 $x2 $name $wire $fixed($i) 1]
}

# widen the groups towards their neighbours
for {set k 0} {$k < [llength $groups] - 1} {incr k} {
    lassign [lindex $groups $k] left_x1 left_x2 left_name left_wire left_fixed left_members
    lassign [lindex $groups [expr {$k + 1}]] right_x1 right_x2 right_name right_wire right_fixed right_members
    set free [expr {$right_x1 - $left_x2}]
    if {$free <= $gap || ($left_fixed && $right_fixed)} continue
    if {$left_fixed} {
        set right_x1 [expr {$left_x2 + $gap}]
    } elseif {$right_fixed} {
        set left_x2 [expr {$right_x1 - $gap}]
    } else {
        set left_x2 [expr {($left_x2 + $right_x1 - $gap) / 2}]
        set right_x1 [expr {$left_x2 + $gap}]
    }
    lset groups $k 1 $left_x2
    lset groups [expr {$k + 1}] 0 $right_x1
}

# strips in each group
# The deck allows no M9 wider than 2 um and asks 1 um between long M9 edges of
# any net, so the space that a group covers is filled with upright strips of
# at most band_strip_width, band_m9_gap from the group's straps and from each
# other. A strip joins the grid through the V8 cuts of the bars below it.
set strip_max [expr {round($band_strip_width * $dbu)}]
set strip_min [expr {round(0.3 * $dbu)}]
set shapes 0
set kept 0
foreach group $groups {
    lassign $group x1 x2 name wire group_fixed members
    if {$group_fixed} { incr kept; continue }
    # free spans between the group's own straps
    set edges [list [list $x1 0]]
    foreach strap $straps {
        lassign $strap sx1 sx2
        if {$sx2 <= $x1 || $sx1 >= $x2} continue
        lappend edges [list [expr {$sx1 - $gap}] 1] [list [expr {$sx2 + $gap}] 0]
    }
    lappend edges [list $x2 1]
    foreach {from to} [concat {*}[lmap edge $edges { lindex $edge 0 }]] {
        set free [expr {$to - $from}]
        if {$free < $strip_min} continue
        set pieces [expr {int(ceil(double($free + $gap) / ($strip_max + $gap)))}]
        set width [expr {($free - ($pieces - 1) * $gap) / $pieces}]
        if {$width < $strip_min} continue
        for {set k 0} {$k < $pieces} {incr k} {
            set a [expr {$from + $k * ($width + $gap)}]
            set b [expr {$a + $width}]
            # A path of odd width has no centre on the grid and is lost from
            # the DEF.
            if {($b - $a) % 2} { incr b -1 }
            odb::dbSBox_create $wire $m9 $a $band_y1 $b $top STRIPE $::odb::dbSBox_VERTICAL
            incr shapes
        }
    }
}
puts "power grid: $count M9 straps over the macro band, $kept kept narrow, $shapes strips of at most $band_strip_width um between them"

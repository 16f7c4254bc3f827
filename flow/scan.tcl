# Scan by odb edits: flip-flops become SDFH cells after the floorplan, chains
# are stitched by location after the first global placement and stitched
# again along the clock tree's leaves once the tree stands. The kit's
# scan_replace crashes on asap7, and its stitcher adds no lockup latches.

# SDFH twin of a DFFHQN master, or empty
proc scan_twin {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
    return $twin
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# The twin has the same D, CLK and QN, so the cell is made anew under the
# same name and wired alike. SE goes to scan_en now, SI at stitching.
proc scan_swap {block} {
    set scan_en [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $scan_en
        if {$group ne "NULL"} { $group addInst $inst }
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped to SDFH"
}

# Order of a chain's cells: a serpentine over narrow columns of its strip, up
# the first and down the next, so each chain starts and ends at the south edge.
proc serpentine {cells columns} {
    set xs [lmap cell $cells { lindex $cell 1 }]
    set low [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $low, 1)}]
    set buckets {}
    for {set column 0} {$column < $columns} {incr column} { lappend buckets {} }
    foreach cell $cells {
        set column [expr {min(int(([lindex $cell 1] - $low) * $columns / double($width)), $columns - 1)}]
        lset buckets $column [linsert [lindex $buckets $column] end $cell]
    }
    set order {}
    set column 0
    foreach bucket $buckets {
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 $bucket]
        incr column
    }
    return $order
}

# Each chain takes an equal share of the scan cells, strip by strip from west
# to east. Within a chain the axi_clk cells run together, and a lockup latch
# on the launching cell's clock stands at each change of clock.
proc scan_stitch {block chains lockup_cell} {
    set axi {}
    foreach cell [all_registers -clock axi_clk -edge_triggered] {
        dict set axi [string map {\\ ""} [get_full_name $cell]] 1
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set domain [expr {[dict exists $axi [string map {\\ ""} [$inst getName]]] ? "axi_clk" : "clk"}]
        lappend cells [list $inst $x $y $domain]
    }
    set total [llength $cells]
    set cells [lsort -integer -index 1 $cells]
    set lockup_master [[ord::get_db] findMaster $lockup_cell]
    set lockups 0
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [gather_axi [serpentine [lrange $cells $first $last] 8]]

        set source [port_net $block "scan_in\[$chain\]"]
        wire_chain $block $chain $source $order $lockup_master lockups
        lappend lengths [llength $order]
    }
    puts "scan: $total cells in $chains chains of [join $lengths { }], $lockups lockup latches"
    return $lengths
}

# Gather a chain's axi_clk cells where the first of them stands.
proc gather_axi {order} {
    set at [lsearch -index 3 $order axi_clk]
    if {$at < 0} { return $order }
    set core [lsearch -all -inline -index 3 $order clk]
    set slow [lsearch -all -inline -index 3 $order axi_clk]
    concat [lrange $core 0 [expr {$at - 1}]] $slow [lrange $core $at end]
}

# SI of each cell in order from source, with a lockup latch on the launching
# cell's clock at each change of clock, and the last cell on to scan_out.
proc wire_chain {block chain source order lockup_master lockups_name} {
    upvar 1 $lockups_name lockups
    set previous ""
    foreach cell $order {
        set inst [lindex $cell 0]
        set domain [lindex $cell 3]
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            set source [output_net $block $latch Q]
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $source
        set source [output_net $block $inst QN]
        set previous $cell
    }

    # scan_out is tied low in the RTL behind an output buffer: feed that
    # buffer from the chain's last cell instead.
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $source
    } else {
        if {$driver ne ""} { $driver disconnect }
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        $port connect $source
    }
}

# Cell that drives a net, or empty
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# A chain may not end on a synchroniser's first stage, taken here as a cell
# whose D is fed from an input port through buffers and inverters alone.
proc fed_from_port {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return 1 }
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Order of a chain's leaves, in windows of a few leaves along the chain,
# the latest clock first in each window. The cells of a leaf stay together.
proc latest_first {order arrivals size} {
    set runs {}
    set run {}
    foreach cell $order {
        if {[llength $run] && [lindex $run end 4] ne [lindex $cell 4]} {
            lappend runs $run
            set run {}
        }
        lappend run $cell
    }
    if {[llength $run]} { lappend runs $run }
    set result {}
    for {set at 0} {$at < [llength $runs]} {incr at $size} {
        set window [lmap run [lrange $runs $at [expr {$at + $size - 1}]] {
            list [dict get $arrivals [lindex $run 0 4]] $run
        }]
        foreach item [lsort -real -decreasing -index 0 $window] {
            lappend result {*}[nearest_walk [lindex $item 1] [lindex $result end]]
        }
    }
    return $result
}

# Cells of one leaf from the one nearest to the previous cell on, each time to
# the nearest cell left, so that no hop crosses the leaf twice. Cells carry
# their own place after the leaf's centre, as {inst x y domain leaf own_x own_y}.
proc nearest_walk {cells previous} {
    if {$previous eq ""} { set previous [lindex $cells 0] }
    lassign $previous - - - - - x y
    set walk {}
    while {[llength $cells]} {
        set best 0
        set best_distance 1e30
        set at 0
        foreach cell $cells {
            set distance [expr {abs([lindex $cell 5] - $x) + abs([lindex $cell 6] - $y)}]
            if {$distance < $best_distance} {
                set best $at
                set best_distance $distance
            }
            incr at
        }
        set cell [lindex $cells $best]
        lappend walk $cell
        set cells [lreplace $cells $best $best]
        lassign $cell - - - - - x y
    }
    return $walk
}

# Restitch along the clock tree
# Two neighbours on different leaves of the tree see the leaves' skew on the
# shift path, and hold repair buffers most such hops. After the tree, every
# leaf's scan cells are placed next to each other in their chain: the
# serpentine and the strips of scan_stitch run over the leaves' centres
# instead of the cells, so a chain leaves each leaf once. A hop to a leaf
# that is clocked earlier needs no buffer, so within each window of a few
# leaves the chain runs from the latest to the earliest, and only the step
# between windows climbs. arrivals gives each leaf net's clock arrival. The
# chains keep their equal shares and their ports.
proc scan_restitch {block chains lockup_cell arrivals {window 8}} {
    set axi {}
    foreach cell [all_registers -clock axi_clk -edge_triggered] {
        dict set axi [string map {\\ ""} [get_full_name $cell]] 1
    }

    # port buffers at both ends of each chain
    set heads {}
    set keep {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [port_net $block "scan_in\[$chain\]"]
        set loads [lmap term [$net getITerms] { $term getInst }]
        if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            dict set keep [[lindex $loads 0] getName] 1
            set net [output_net $block [lindex $loads 0] Y]
        }
        lappend heads $net
        set driver [net_driver [port_net $block "scan_out\[$chain\]"]]
        if {$driver ne ""} { dict set keep [$driver getName] 1 }
    }

    # old chains off
    # Buffers that placement repair put on the old shift paths go with them
    # unless they drive other loads too.
    set stale {}
    set inputs {}
    set old_lockups {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend inputs [$inst findITerm SI]
        } elseif {[string match scan_lockup_* $name]} {
            lappend inputs [$inst findITerm D]
            lappend old_lockups $inst
        } elseif {[dict exists $keep $name] && [[$inst findITerm A] getNet] ne "NULL"
                  && [lsearch -exact [lmap term [[[$inst findITerm A] getNet] getBTerms] { $term getIoType }] INPUT] < 0} {
            lappend inputs [$inst findITerm A]
        }
    }
    foreach term $inputs {
        set net [$term getNet]
        $term disconnect
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "" || [dict exists $keep [$driver getName]]
                || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
            dict set stale [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
    }
    foreach latch $old_lockups {
        set net [[$latch findITerm Q] getNet]
        odb::dbInst_destroy $latch
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach name [dict keys $stale] {
            set inst [$block findInst $name]
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
            dict unset stale $name
            incr removed
            set found 1
        }
    }

    # scan cells by leaf
    set cells {}
    set sums {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set domain [expr {[dict exists $axi [string map {\\ ""} [$inst getName]]] ? "axi_clk" : "clk"}]
        lappend cells [list $inst $x $y $domain $leaf]
        dict lappend sums $leaf [list $x $y]
    }
    set centres {}
    dict for {leaf points} $sums {
        set count [llength $points]
        set sum_x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
        set sum_y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
        dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # The sorts below are stable, so the cells of a leaf, which share one
    # centre, stay together and keep their own order from south to north.
    set cells [lsort -integer -index 2 $cells]
    set cells [lsort -dictionary -index 4 $cells]
    set keyed [lmap cell $cells {
        lassign [dict get $centres [lindex $cell 4]] x y
        list [lindex $cell 0] $x $y [lindex $cell 3] [lindex $cell 4] [lindex $cell 1] [lindex $cell 2]
    }]
    set keyed [lsort -integer -index 1 $keyed]
    set total [llength $keyed]
    set lockup_master [[ord::get_db] findMaster $lockup_cell]
    set lockups 0
    set lengths {}
    set hops 0
    set climbs 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [serpentine [lrange $keyed $first $last] 8]
        set order [gather_axi [latest_first $order $arrivals $window]]

        # last cell
        set end [expr {[llength $order] - 1}]
        for {set at $end} {$at > 0 && [fed_from_port [lindex $order $at 0]]} {incr at -1} {}
        if {$at != $end} {
            set cell [lindex $order $at]
            set order [concat [lreplace $order $at $at] [list $cell]]
            puts "scan: chain $chain ends on [[lindex $cell 0] getName] instead of a cell fed from a port"
        }

        for {set at 1} {$at < [llength $order]} {incr at} {
            set from [lindex $order [expr {$at - 1}] 4]
            set to [lindex $order $at 4]
            if {$from eq $to} continue
            incr hops
            if {[dict get $arrivals $to] > [dict get $arrivals $from]} { incr climbs }
        }
        wire_chain $block $chain [lindex $heads $chain] $order $lockup_master lockups
        lappend lengths [llength $order]
    }
    puts "scan: $total cells restitched over [dict size $centres] clock nets in $chains chains of\
        [join $lengths { }], $hops hops between clock nets ($climbs to a later one), $lockups lockup latches, $removed buffers removed"
    return $lengths
}

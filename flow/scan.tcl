# Scan by odb edits: flip-flops become SDFH cells after the floorplan, and
# chains are stitched by location after the first global placement. The
# kit's scan_replace crashes on asap7, and its stitcher adds no lockup latches.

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
        set order [serpentine [lrange $cells $first $last] 8]

        # gather the axi_clk cells where the first of them stands
        set at [lsearch -index 3 $order axi_clk]
        if {$at >= 0} {
            set core [lsearch -all -inline -index 3 $order clk]
            set slow [lsearch -all -inline -index 3 $order axi_clk]
            set order [concat [lrange $core 0 [expr {$at - 1}]] $slow [lrange $core $at end]]
        }

        set source [port_net $block "scan_in\[$chain\]"]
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
        lappend lengths [llength $order]
    }
    puts "scan: $total cells in $chains chains of [join $lengths { }], $lockups lockup latches"
    return $lengths
}

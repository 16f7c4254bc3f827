# Procedures of the hot-link ECO stage (eco/hot_link.tcl)

# JSON reader
# The router's Tcl has no tcllib on its path, so the patch is read here. Objects
# become dicts, arrays lists, and true, false and null 1, 0 and "".
proc json_read {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set at 0
    set value [json_value $text at]
    if {[regexp -start $at {\S} $text]} { error "$file: text after the JSON value" }
    return $value
}

proc json_value {text at_name} {
    upvar 1 $at_name at
    switch -- [json_peek $text at] {
        "\{" {
            set result [dict create]
            incr at
            if {[json_peek $text at] eq "\}"} {
                incr at
                return $result
            }
            while 1 {
                set key [json_value $text at]
                json_expect $text at :
                dict set result $key [json_value $text at]
                if {[json_expect $text at ",\}"] eq "\}"} { return $result }
            }
        }
        "\[" {
            set result {}
            incr at
            if {[json_peek $text at] eq "\]"} {
                incr at
                return $result
            }
            while 1 {
                lappend result [json_value $text at]
                if {[json_expect $text at ",\]"] eq "\]"} { return $result }
            }
        }
        "\"" {
            if {![regexp -start $at -indices {\A"((?:[^"\\]|\\.)*)"} $text found inner]} {
                error "JSON string without its end at $at"
            }
            set at [expr {[lindex $found 1] + 1}]
            set raw [string range $text {*}$inner]
            if {[string first \\ $raw] < 0} { return $raw }
            return [subst -nocommands -novariables [string map {\\/ /} $raw]]
        }
        default {
            if {![regexp -start $at -indices {\A(?:[-+0-9.eE]+|true|false|null)} $text found]} {
                error "JSON value expected at $at"
            }
            set at [expr {[lindex $found 1] + 1}]
            return [string map {true 1 false 0 null ""} [string range $text {*}$found]]
        }
    }
}

# Next non-blank character, with the index moved onto it.
proc json_peek {text at_name} {
    upvar 1 $at_name at
    if {![regexp -start $at -indices {\S} $text found]} { error "JSON ends too early" }
    set at [lindex $found 0]
    string index $text $at
}

# Next non-blank character, which must be one of chars; returns it.
proc json_expect {text at_name chars} {
    upvar 1 $at_name at
    set char [json_peek $text at]
    if {[string first $char $chars] < 0} { error "JSON: '$char' at $at, expected one of $chars" }
    incr at
    return $char
}

# names
# The database keeps the brackets of flat hierarchical names escaped, as in
# g_link\[0\].u_link_arbiter._001_, and only ports' bus bits plain. The patch
# may give a name in either form.
proc db_name {name} {
    if {[string first \\ $name] >= 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [db_name $name]] }
    if {$inst eq "NULL"} { error "hot ECO: no instance $name in the database" }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
    if {$net eq "NULL"} { error "hot ECO: no net $name in the database" }
    return $net
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "hot ECO: no cell $name in the libraries" }
    return $master
}

proc find_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "hot ECO: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
    return $term
}

# Constant inputs get a tie cell of their own, next to the pin.
proc connect_pin {block inst pin name} {
    global state
    set term [find_term $inst $pin]
    if {$name in {1'b0 1'b1}} {
        set kind [expr {$name eq "1'b1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set tie [odb::dbInst_create $block [find_master $kind] "[$inst getName]_tie_$pin"]
        set net [odb::dbNet_create $block "[$inst getName]_tie_$pin"]
        [find_term $tie [expr {$name eq "1'b1" ? "H" : "L"}]] connect $net
        dict lappend state added [$tie getName]
    } else {
        set net [find_net $block $name]
    }
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
    dict set state touched [$net getName] 1
}

proc clock_pin {term} {
    expr {[[$term getMTerm] getName] in {CLK rclk wclk} || [[$term getMTerm] getSigType] eq "CLOCK"}
}

# patch
# New nets and cells first, then the registers on the clock net and scan
# enable of their clock_from register, then the rewiring and the removals.
proc patch_items {patch key} {
    expr {[dict exists $patch $key] ? [dict get $patch $key] : {}}
}

proc apply_patch {block patch} {
    global state
    foreach name [patch_items $patch nets] {
        if {[$block findNet $name] ne "NULL" || [$block findNet [db_name $name]] ne "NULL"} {
            error "hot ECO: new net $name is already in the database"
        }
        odb::dbNet_create $block [db_name $name]
    }

    foreach cell [patch_items $patch cells] {
        set name [db_name [dict get $cell name]]
        if {[$block findInst $name] ne "NULL"} { error "hot ECO: new cell $name is already in the database" }
        set inst [odb::dbInst_create $block [find_master [dict get $cell master]] $name]
        dict lappend state added $name
        dict for {pin net} [dict get $cell pins] {
            connect_pin $block $inst $pin $net
        }
    }

    foreach register [patch_items $patch registers] {
        set name [db_name [dict get $register name]]
        if {[$block findInst $name] ne "NULL"} { error "hot ECO: new register $name is already in the database" }
        set master [find_master [dict get $register master]]
        set twin [scan_twin $master]
        if {$twin eq ""} { error "hot ECO: register $name has no scan twin for [$master getName]" }
        set from [find_inst $block [dict get $register clock_from]]
        set inst [odb::dbInst_create $block $twin $name]
        dict lappend state added $name
        dict lappend state flops $name
        foreach pin {CLK SE} {
            set net [[find_term $from $pin] getNet]
            if {$net eq "NULL"} { error "hot ECO: clock_from [$from getName] has no net on $pin" }
            [find_term $inst $pin] connect $net
            dict set state touched [$net getName] 1
        }
        dict for {pin net} [dict get $register pins] {
            if {$pin in {CLK SE SI}} continue
            connect_pin $block $inst $pin $net
        }
        if {[[find_term $inst QN] getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_QN"]
            [find_term $inst QN] connect $net
            dict set state touched [$net getName] 1
        }
    }

    foreach item [patch_items $patch rewire] {
        set inst [find_inst $block [dict get $item inst]]
        set term [find_term $inst [dict get $item pin]]
        if {[clock_pin $term] || ![$term isInputSignal]} {
            error "hot ECO: rewire of [$inst getName]/[dict get $item pin], which is no data input"
        }
        set old [$term getNet]
        if {$old ne "NULL"} { dict set state touched [$old getName] 1 }
        connect_pin $block $inst [dict get $item pin] [dict get $item net]
    }

    # A removed scan cell leaves its chain open: what its QN still drives after
    # the removals is scan path, and moves to the net on its SI.
    set bridges {}
    set nets {}
    foreach name [patch_items $patch remove] {
        set inst [find_inst $block $name]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$term isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[clock_pin $load]} { error "hot ECO: removed cell [$inst getName] drives a clock pin" }
                }
            }
            lappend nets $net
            dict set state touched [$net getName] 1
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set bridges [[find_term $inst QN] getNet] [[find_term $inst SI] getNet]
        }
        dict lappend state removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict for {net source} $bridges {
        while {[dict exists $bridges $source]} { set source [dict get $bridges $source] }
        foreach term [$net getITerms] {
            set load "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
            if {![string match SDFH*/SI $load] && ![string match DLL*/D $load] && ![regexp {^(BUF|HB|INV)\S*/A$} $load]} {
                error "hot ECO: a removed scan cell still drives [[$term getInst] getName]/[[$term getMTerm] getName]"
            }
            $term disconnect
            $term connect $source
        }
        foreach port [$net getBTerms] {
            $port disconnect
            $port connect $source
        }
        dict set state touched [$source getName] 1
    }

    # nets left empty, and loads left without a driver
    set floating {}
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset state touched [$net getName]
            dict lappend state dropped [$net getName]
            odb::dbNet_destroy $net
        }
    }
    foreach name [dict keys [dict get $state touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { dict unset state touched $name; continue }
        set driven [expr {[llength [$net getBTerms]] > 0}]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driven 1 }
        }
        if {!$driven} { lappend floating $name }
    }
    if {[llength $floating]} {
        error "hot ECO: the patch leaves [llength $floating] nets without a driver, such as [lindex $floating 0]"
    }
}

# scan chains
# Each chain is traced back from its scan_out port through buffers, lockup
# latches and scan cells to scan_in, and returned from scan_in on.
proc net_driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set cells {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                if {[$port getName] ne "scan_in\[$chain\]"} { error "hot ECO: chain $chain starts at [$port getName]" }
                return [lreverse $cells]
            }
        }
        set term [net_driver_term $net]
        if {$term eq ""} { error "hot ECO: chain $chain: net [$net getName] has no driver" }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            SDFH* { lappend cells $inst; set pin SI }
            DLL* { set pin D }
            BUF* - HB* - INV* { set pin A }
            default { error "hot ECO: chain $chain: [$inst getName] ($master) on the scan path" }
        }
        set net [[find_term $inst $pin] getNet]
        if {$net eq "NULL"} { error "hot ECO: chain $chain: [$inst getName]/$pin is open" }
    }
    error "hot ECO: chain $chain has no end"
}

proc trace_chains {block chains} {
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend result [trace_chain $block $chain]
    }
    return $result
}

proc chain_lengths {order} {
    lmap cells $order { llength $cells }
}

# Each new scan cell goes in ahead of the nearest chained cell on its own clock
# net, or failing that of its clock, on a chain that then stays within the
# balance. The cell in front of it now drives its SI, and its QN drives the
# chained cell's SI, as in flow/scan.tcl.
proc stitch_flops {block order flops targets balance} {
    global state
    set axi {}
    foreach cell [all_registers -clock axi_clk -edge_triggered] {
        dict set axi [string map {\\ ""} [get_full_name $cell]] 1
    }
    set where {}
    set chain 0
    foreach cells $order {
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set clock_net [[find_term $inst CLK] getNet]
            set domain [expr {[dict exists $axi [string map {\\ ""} [$inst getName]]] ? "axi_clk" : "clk"}]
            dict set where [$inst getName] [list $chain $x $y [$clock_net getName] $domain]
        }
        incr chain
    }
    set lengths [chain_lengths $order]

    foreach name $flops {
        set inst [$block findInst $name]
        set clock_name [[[find_term $inst CLK] getNet] getName]
        lassign [dict get $targets $name] x y
        set domain ""
        dict for {other row} $where {
            if {[lindex $row 3] eq $clock_name} { set domain [lindex $row 4]; break }
        }
        if {$domain eq ""} { error "hot ECO: $name shares its clock net with no chained cell" }

        set best ""
        set best_cost 1e30
        set shortest [tcl::mathfunc::min {*}$lengths]
        dict for {other row} $where {
            lassign $row chain other_x other_y other_clock other_domain
            if {$other_domain ne $domain} continue
            if {[lindex $lengths $chain] + 1 > $shortest * (1.0 + $balance)} continue
            set cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$other_clock ne $clock_name} { set cost [expr {$cost + 1e12}] }
            if {$cost < $best_cost} {
                set best $other
                set best_cost $cost
            }
        }
        if {$best eq ""} { error "hot ECO: no chain within the balance for $name" }

        set next [$block findInst $best]
        set input [find_term $next SI]
        set source [$input getNet]
        $input disconnect
        [find_term $inst SI] connect $source
        set output [[find_term $inst QN] getNet]
        $input connect $output
        dict set state touched [$source getName] 1
        dict set state touched [$output getName] 1

        set chain [lindex [dict get $where $best] 0]
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        dict set where $name [list $chain $x $y $clock_name $domain]
        dict lappend state stitched [list $name $chain $best]
    }
    return $lengths
}

# placement
# Where each new cell should go: the mean over its nets of the centre of the
# other pins on the net. Clock and scan enable nets and nets of many pins are
# left out, and the cells that only meet other new cells follow in later
# rounds. A cell that has only nets of many pins takes those.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centroid {inst new targets pin_limit} {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [clock_pin $term]} continue
        if {[[$term getMTerm] getName] eq "SE" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] + [$net getBTermCount] > $pin_limit} continue
        set net_x 0.0
        set net_y 0.0
        set known 0
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            set other_name [$other getName]
            if {$other_name eq $name} continue
            if {[dict exists $new $other_name]} {
                if {![dict exists $targets $other_name]} continue
                lassign [dict get $targets $other_name] x y
            } elseif {[$other getPlacementStatus] in {NONE UNPLACED}} {
                continue
            } else {
                lassign [inst_centre $other] x y
            }
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr known
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
            set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
            incr known
        }
        if {!$known} continue
        set sum_x [expr {$sum_x + $net_x / $known}]
        set sum_y [expr {$sum_y + $net_y / $known}]
        incr count
    }
    if {!$count} { return {} }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc place_targets {block names {rounds 8} {pin_limit 40}} {
    set new {}
    foreach name $names { dict set new $name 1 }
    set targets {}
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name $names {
            set point [pin_centroid [$block findInst $name] $new $targets $pin_limit]
            if {[llength $point]} { dict set targets $name $point }
        }
    }
    foreach name $names {
        if {[dict exists $targets $name]} continue
        set point [pin_centroid [$block findInst $name] $new $targets 1000000]
        if {![llength $point]} { error "hot ECO: $name meets no placed cell" }
        dict set targets $name $point
    }
    return $targets
}

# Each new cell is put at its target, snapped to the nearest row and site.
proc place_at_targets {block targets} {
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set width [$site getWidth]
    set height [$site getHeight]
    set bottom 1e30
    set left 1e30
    set top -1e30
    set right -1e30
    set orients {}
    foreach row $rows {
        lassign [$row getOrigin] x y
        set bottom [expr {min($bottom, $y)}]
        set top [expr {max($top, $y)}]
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x + [$row getSiteCount] * $width)}]
        dict set orients $y [$row getOrient]
    }
    dict for {name point} $targets {
        set inst [$block findInst $name]
        lassign $point x y
        set cell_width [[$inst getMaster] getWidth]
        set x [expr {$left + $width * round(($x - $cell_width / 2 - $left) / double($width))}]
        set x [expr {int(max($left, min($right - $cell_width, $x)))}]
        set y [expr {$bottom + $height * round(($y - $height / 2 - $bottom) / double($height))}]
        set y [expr {int(max($bottom, min($top, $y)))}]
        if {[dict exists $orients $y]} { $inst setOrient [dict get $orients $y] }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Every placed cell outside the given set is locked, so that legalization
# and repair move only the cells of the set. Returns the cells locked.
proc lock_others {block movable} {
    set moving {}
    foreach name $movable { dict set moving $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalize_only {block movable} {
    set locked [lock_others $block $movable]
    set status [catch {detailed_placement} message]
    unlock $locked
    if {$status} { error $message }
}

# Distance in microns of each cell from its target: largest and mean.
proc displacement {block targets} {
    set dbu [$block getDbUnitsPerMicron]
    set largest 0.0
    set sum 0.0
    dict for {name point} $targets {
        lassign [inst_centre [$block findInst $name]] x y
        set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
        set largest [expr {max($largest, $distance)}]
        set sum [expr {$sum + $distance}]
    }
    list $largest [expr {[dict size $targets] ? $sum / [dict size $targets] : 0.0}]
}

# timing
# Setup at the slow corner and hold at the fast one, in the functional view
# (scan_en low, as sign-off judges) and with scan_en free (as repair sees it).
# Each gives the worst slack, the total negative slack and the failing ends.
proc timing_row {} {
    set row {}
    foreach {corner side name} {slow max setup fast min hold} {
        set scene [sta::find_scene $corner]
        dict set row ${name}_wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        dict set row ${name}_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        dict set row ${name}_ends [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    return $row
}

proc timing_views {} {
    set_case_analysis 0 [get_ports scan_en]
    set functional [timing_row]
    unset_case_analysis [get_ports scan_en]
    list functional $functional shift_free [timing_row]
}

# Worst setup (slow) and hold (fast) slack of paths through the output pins of
# the given cells, scan_en low.
proc timing_through {block names} {
    set pins {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend pins {*}[get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set result {}
    foreach {corner side name} {slow max setup fast min hold} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -through $pins -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        dict set result $name [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        if {[llength $ends]} {
            dict set result ${name}_path [list [get_full_name [get_property [lindex $ends 0] startpoint]] \
                [get_full_name [get_property [lindex $ends 0] endpoint]]]
        }
    }
    unset_case_analysis [get_ports scan_en]
    return $result
}

# wires
# A net's wire as a checksum of its encoded path, for telling afterwards which
# nets the router changed.
proc wire_signatures {block} {
    set result {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        set count [$wire count]
        for {set index 0} {$index < $count} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set result [$net getName] "$count [zlib crc32 $data]"
    }
    return $result
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Pins of a net as instance/pin names and ports, sorted.
proc net_pins {net} {
    set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
    foreach port [$net getBTerms] { lappend pins [$port getName] }
    lsort $pins
}

# state between runs, kept as one dict in a file
proc write_state {file state} {
    set out [open $file w]
    puts $out $state
    close $out
}

proc read_state {file} {
    set handle [open $file]
    set state [string trim [read $handle]]
    close $handle
    return $state
}

# A copy of a SPEF file without the nets named.
proc spef_without {source target names} {
    set skip {}
    foreach name $names { dict set skip [string map {\\ ""} $name] 1 }
    set in [open $source]
    set out [open $target w]
    fconfigure $in -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set map {}
    set in_map 0
    set dropping 0
    while {[gets $in line] >= 0} {
        if {$dropping} {
            if {[string match {[*]END*} $line]} { set dropping 0 }
            continue
        }
        if {[string index $line 0] eq "*"} {
            if {[string match {[*]D_NET *} $line]} {
                set in_map 0
                set key [lindex [split $line] 1]
                set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
                if {[dict exists $skip [string map {\\ ""} $name]]} {
                    set dropping 1
                    continue
                }
            } elseif {$line eq "*NAME_MAP"} {
                set in_map 1
            } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
                dict set map $key $name
            }
        }
        puts $out $line
    }
    close $in
    close $out
}

# frozen layout
# What the ECO must keep: places of the cells other than fill, the supply
# nets' special wiring (the grid up to M9), the ports' pins and the outline.
proc layout_record {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set supply {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set supply [$net getName] "[llength $shapes] [zlib crc32 [lsort $shapes]]"
    }
    set ports {}
    foreach port [$block getBTerms] {
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set ports [$port getName] [list [$port getIoType] [lsort $shapes]]
    }
    set clock {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { dict set clock [$net getName] [net_pins $net] }
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    dict create cells $cells supply $supply ports $ports clock $clock \
        outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Differences from a record of the start database, each as a list of names.
# Clock nets may differ only by the sinks of added and removed cells.
proc compare_layout {block start added removed} {
    set now [layout_record $block]
    set gone {}
    foreach name $removed { dict set gone $name 1 }
    set new {}
    foreach name $added { dict set new $name 1 }
    set result [dict create moved {} resized {} lost {} supply {} ports {} outline {} clock {}]
    set cells [dict get $now cells]
    dict for {name row} [dict get $start cells] {
        if {[dict exists $gone $name]} continue
        if {![dict exists $cells $name]} {
            dict lappend result lost $name
            continue
        }
        set other [dict get $cells $name]
        if {[lrange $other 1 end] ne [lrange $row 1 end]} { dict lappend result moved $name }
        if {[lindex $other 0] ne [lindex $row 0]} { dict lappend result resized $name }
    }
    foreach kind {supply ports} {
        set before [dict get $start $kind]
        set after [dict get $now $kind]
        foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
            if {![dict exists $before $name] || ![dict exists $after $name]
                || [dict get $before $name] ne [dict get $after $name]} {
                dict lappend result $kind $name
            }
        }
    }
    set clock [dict get $now clock]
    dict for {name pins} [dict get $start clock] {
        set kept [lmap pin $pins { expr {[dict exists $gone [lindex $pin 0]] ? [continue] : $pin} }]
        set other {}
        if {[dict exists $clock $name]} {
            set other [lmap pin [dict get $clock $name] { expr {[dict exists $new [lindex $pin 0]] ? [continue] : $pin} }]
        }
        if {$kept ne $other} { dict lappend result clock $name }
    }
    foreach name [dict keys $clock] {
        if {![dict exists $start clock $name]} { dict lappend result clock $name }
    }
    if {[dict get $start outline] ne [dict get $now outline]} { dict set result outline [list die core] }
    return $result
}

# report
proc timing_line {stage view row} {
    dict with row {
        format "%-9s %-11s %9.1f %10.1f %6d %9.1f %10.1f %6d" $stage $view \
            $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends
    }
}

proc write_report {file state patch_file rerouted frozen} {
    set out [open $file w]
    puts $out "Hot-link ECO report, generated by eco/hot_link.tcl"
    puts $out "start build/ackagg/grid/ackagg.odb, patch $patch_file (CRC-32 [dict get $state patch_crc])"
    puts $out "patch counts: [dict get $state patch_stats]"
    puts $out ""

    puts $out "Timing in ps: setup at the slow corner, hold at the fast one. The functional view holds scan_en"
    puts $out "low as sign-off does, the other leaves it free as repair sees it. The grid and final rows are on"
    puts $out "extracted wires, the placed and repaired rows estimate the wires of the nets that the ECO changed."
    puts $out ""
    puts $out [format "%-9s %-11s %9s %10s %6s %9s %10s %6s" stage view setup_wns setup_tns ends hold_wns hold_tns ends]
    foreach stage {grid placed repaired final} {
        if {![dict exists $state timing $stage]} continue
        foreach view {functional shift_free} {
            puts $out [timing_line $stage $view [dict get $state timing $stage $view]]
        }
    }
    puts $out ""
    puts $out "Worst paths through the new cells, functional view"
    puts $out [format "%-9s %9s %9s" stage setup hold]
    foreach stage {placed repaired final} {
        if {![dict exists $state through $stage]} continue
        set row [dict get $state through $stage]
        puts $out [format "%-9s %9s %9s" $stage [slack_text [dict get $row setup]] [slack_text [dict get $row hold]]]
    }
    foreach side {setup hold} {
        if {[dict exists $state through final ${side}_path]} {
            puts $out "  final $side: [join [dict get $state through final ${side}_path] { -> }]"
        }
    }
    puts $out ""

    set added [dict get $state added]
    set repair_cells [expr {[dict exists $state repair_cells] ? [dict get $state repair_cells] : {}}]
    puts $out "Changes"
    puts $out [format "  cells added      %6d (%d new registers, %d repair cells)" [llength $added] \
        [llength [dict get $state flops]] [llength $repair_cells]]
    puts $out [format "  cells removed    %6d" [llength [dict get $state removed]]]
    puts $out [format "  cells resized    %6d" [dict size [dict get $state resized]]]
    puts $out [format "  nets rerouted    %6d (wires that differ from the grid database)" [llength $rerouted]]
    puts $out [format "  nets touched     %6d (pins changed, wires taken out before routing)" \
        [dict size [dict get $state touched]]]
    puts $out [format "  router violations %5s" [expr {[dict exists $state violations] ? [dict get $state violations] : "-"}]]
    lassign [dict get $state displacement] largest mean
    puts $out [format "  placement        new cells %.1f um from their targets at most, %.2f um on average" $largest $mean]
    foreach stage {grt repair} {
        if {![dict exists $state overflow $stage]} continue
        set lines [dict get $state overflow $stage]
        puts $out "  global route ($stage): [expr {[llength $lines] ? [join $lines {; }] : {no overflow reported}}]"
    }
    puts $out ""

    puts $out "Scan chains"
    puts $out [format "%-6s %6s %6s" chain grid eco]
    set chain 0
    foreach before [dict get $state chains_grid] after [dict get $state chains_eco] {
        puts $out [format "%-6d %6d %6d" $chain $before $after]
        incr chain
    }
    set lengths [dict get $state chains_eco]
    puts $out [format "spread %.1f%% (max over min, less one)" \
        [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] / double([tcl::mathfunc::min {*}$lengths]) - 1)}]]
    puts $out ""

    puts $out "Frozen layout against the grid database"
    foreach {kind text} {moved "unchanged cells moved" resized "unchanged cells resized" lost "cells lost"
                         clock "clock nets changed beyond their sinks" supply "special nets whose wiring differs"
                         ports "ports whose pins differ" outline "outline differs"} {
        set names [dict get $frozen $kind]
        puts $out [format "  %-38s %d%s" $text [llength $names] [expr {[llength $names] ? ", such as [lindex $names 0]" : ""}]]
    }
    puts $out ""

    puts $out "New scan cells (chain, placed ahead of)"
    foreach item [dict get $state stitched] {
        lassign $item name chain next
        puts $out "  [string map {\\ ""} $name] $chain [string map {\\ ""} $next]"
    }
    puts $out "Cells resized (from, to)"
    dict for {name master} [dict get $state resized] {
        puts $out "  [string map {\\ ""} $name] $master [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
    puts $out "Cells of repair"
    foreach name $repair_cells {
        puts $out "  [string map {\\ ""} $name] [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
    puts $out "Nets rerouted"
    foreach name [lsort $rerouted] {
        puts $out "  [string map {\\ ""} $name]"
    }
    close $out
}

proc slack_text {value} {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

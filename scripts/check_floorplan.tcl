# Floorplan, scan and threshold targets of a placed or routed ackagg layout

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set repo [file dirname [file dirname [file normalize [info script]]]]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$repo/build/ackagg/final/ackagg.def"}]

set failures 0
proc fail {rule text} {
    global failures
    puts "FAIL $rule: $text"
    incr failures
}
# A section passes when it adds no failure.
set mark 0
proc begin {} {
    set ::mark $::failures
}
proc pass {rule text} {
    if {$::failures == $::mark} { puts "pass $rule: $text" }
}

if {![file exists $def_file]} {
    puts "FAIL input: no layout at $def_file"
    exit 1
}
set reading [catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $def_file
} message]
if {$reading || [ord::get_db_block] eq "NULL"} {
    puts "FAIL input: $def_file does not read: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# outline
begin
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 3.0) > 0.02} {
    fail outline [format "die %.2f x %.2f um is %.3f:1, not 3:1" $die_width $die_height $ratio]
} else {
    pass outline [format "die %.2f x %.2f um, core %.0f um2" $die_width $die_height $core_area]
}

# utilization
begin
# Standard cells and macros over the core, as the floorplan sizes it. Fill,
# decap and tap cells take no logic and are left out, since after fill the
# rows are full. A routed layout carries the tree and hold buffers and gets
# more room than a placed one, which still sits near its 48% start.
proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set slvt_area 0.0
set physical_count 0
set macros {}
set scan_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
    if {![$inst isPlaced]} { fail placement "[$inst getName] is not placed" }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[physical_only $master]} {
        incr physical_count
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} { lappend scan_cells $inst }
}

# A layout counts as routed once most of its signal nets carry wires.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr wired_nets }
}
set routed [expr {$wired_nets > $signal_nets / 2}]
set stage [expr {$routed ? "routed" : "placed"}]
set utilization_limit [expr {$routed ? 60.0 : 55.0}]

# Release 1.3 (eco/hot_link.mk) keeps release 1.2's outline for a netlist
# with twelve-slot east buffers, and passes its own bounds, placed and routed.
if {[info exists ::env(UTILIZATION_LIMITS)] && $::env(UTILIZATION_LIMITS) ne ""} {
    lassign $::env(UTILIZATION_LIMITS) placed_limit routed_limit
    set utilization_limit [expr {$routed ? $routed_limit : $placed_limit}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% of the core, %d cells of %.0f um2 and %d macros of %.0f um2 over %.0f um2, %d fill, decap and tap cells left out (%s, %d of %d signal nets wired)" \
    $utilization $cell_count $cell_area [llength $macros] $macro_area $core_area $physical_count $stage $wired_nets $signal_nets]
if {$utilization < 46.0 || $utilization > $utilization_limit} {
    fail utilization "$utilization_text, outside 46% to [format %.0f $utilization_limit]%"
} else {
    pass utilization $utilization_text
}

# threshold flavours
begin
# LVT is the base flavour and SLVT is capped by cell count. Its share of the
# cell area is printed beside the count.
if {!$cell_count} {
    fail slvt "no standard cells"
} else {
    set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
    set slvt_text [format "%d of %d cells SLVT (%.1f%%), %.1f%% of the cell area" \
        $slvt_count $cell_count $slvt_share [expr {100.0 * $slvt_area / $cell_area}]]
    if {$slvt_share > 32.0} {
        fail slvt "$slvt_text, above 32%"
    } else {
        pass slvt $slvt_text
    }
}

# macros
begin
# Sixteen macros in eight columns between the scaled x of 65 and 255 um, window
# macros MY and state macros R0, pin edges facing each other, flush north.
set scale [expr {$die_width / 300.0}]
set bank_low [expr {55.0 * $scale}]
set bank_high [expr {265.0 * $scale}]
set core_top [expr {[$core yMax] / $dbu}]
if {[llength $macros] != 16} {
    fail macros "[llength $macros] macros, not 16"
}
set pin_edges {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $dbu}]
    set x2 [expr {[$box xMax] / $dbu}]
    set top [expr {[$box yMax] / $dbu}]
    set orientation [$inst getOrient]
    if {![regexp {g_bank\[(\d+)\]\.u_bank\..*u_(window|state)} $name -> bank kind]} {
        fail macros "$name is no bank macro"
        continue
    }
    set want [expr {$kind eq "window" ? "MY" : "R0"}]
    if {$orientation ne $want} { fail orientation "$name is $orientation, not $want" }
    if {abs($top - $core_top) > 0.01} { fail macros [format "%s top at %.2f, core top at %.2f" $name $top $core_top] }
    if {$x1 < $bank_low || $x2 > $bank_high} { fail macros [format "%s at x %.1f to %.1f, outside the bank columns" $name $x1 $x2] }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail macros "$name is not fixed" }
    # pin edge: the side of the macro where its signal pins lie
    set pin_x [expr {$orientation eq "MY" ? $x2 : $x1}]
    dict set pin_edges $bank $kind $pin_x
    dict set pin_edges $bank ${kind}_y [list [expr {[$box yMin] / $dbu}] $top]
}
dict for {bank sides} $pin_edges {
    if {![dict exists $sides window] || ![dict exists $sides state]} {
        fail macros "bank $bank lacks a macro"
        continue
    }
    set channel [expr {[dict get $sides state] - [dict get $sides window]}]
    if {$channel < 6.5 || $channel > 7.5} {
        fail channel [format "bank %d pin edges are %.2f um apart, not 7" $bank $channel]
    }
}
pass macros "[llength $macros] macros checked for column, orientation and north edge"

# keep-outs
begin
# A hard placement blockage must cover each macro's pin edge, and none may
# touch its other sides.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $dbu}]
    set x2 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMin] / $dbu}]
    set pin_x [expr {[$inst getOrient] eq "MY" ? $x2 : $x1}]
    set other_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x2}]
    set covered 0
    foreach b $blockages {
        lassign $b bx1 by1 bx2 by2
        if {$bx1 <= $pin_x + 0.001 && $bx2 >= $pin_x - 0.001 && $by1 <= $y1 + 0.01 && $bx2 - $bx1 >= 0.5} { set covered 1 }
        if {$bx1 < $other_x - 0.001 && $bx2 > $other_x + 0.001 && $by2 > $y1} {
            fail keepout "[$inst getName] has a keep-out on its closed side"
        }
        if {$by1 < $y1 - 0.01 && $by2 > $y1 + 0.01 && $bx1 < $x2 && $bx2 > $x1} {
            fail keepout "[$inst getName] has a keep-out on its south side"
        }
    }
    if {!$covered} { fail keepout "[$inst getName] has no keep-out on its pin edge" }
}
pass keepout "[llength $blockages] blockages checked"

# pins
begin
proc edge_of {box} {
    global die_width die_height dbu
    set x1 [expr {[$box xMin] / $dbu}]
    set x2 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMin] / $dbu}]
    set y2 [expr {[$box yMax] / $dbu}]
    if {$x1 < 0.01} { return west }
    if {$x2 > $die_width - 0.01} { return east }
    if {$y1 < 0.01} { return south }
    if {$y2 > $die_height - 0.01} { return north }
    return inside
}
set pin_y {}
set link_y {}
set pin_count 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name in {VDD VSS}} continue
    set boxes [lmap pin [$port getBPins] { lindex [$pin getBoxes] 0 }]
    if {![llength $boxes]} {
        fail pins "$name has no pin"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M6}} { fail pins "$name is on $layer" }
    switch -glob -- $name {
        pt_in_* - in_* { set want west }
        pt_out_* - out_* { set want east }
        default { set want south }
    }
    set edge [edge_of $box]
    if {$edge ne $want} { fail pins "$name is on the $edge edge, not $want" }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^pt_(in|out)_(flit\[\d+\]|valid)$} $name -> side bit]} {
        dict set pin_y $bit $side $y
        if {$y > $die_height / 2} { fail pins "$name lies on the northern half" }
    } elseif {$edge in {west east}} {
        if {$y < $die_height / 2} { fail pins "$name lies on the southern half" }
        if {[regexp {^(in|out)_(valid|ready)\[(\d+)\]$} $name -> side kind link]} {
        } elseif {[regexp {^in_record\[(\d+)\]$} $name -> bit]} {
            set link [expr {$bit / 42}]
        } elseif {[regexp {^out_ack\[(\d+)\]$} $name -> bit]} {
            set link [expr {$bit / 34}]
        }
        set side [expr {$edge eq "west" ? "in" : "out"}]
        dict lappend link_y $side,$link $y
    }
    incr pin_count
}
dict for {bit sides} $pin_y {
    if {![dict exists $sides in] || ![dict exists $sides out]} {
        fail pins "pass-through $bit lacks a side"
    } elseif {abs([dict get $sides in] - [dict get $sides out]) > 0.01} {
        fail pins "pass-through $bit enters and leaves at different heights"
    }
}

# Links must not interleave: each link's pins span a band of its own.
foreach side {in out} {
    set bands {}
    for {set link 0} {$link < 16} {incr link} {
        if {![dict exists $link_y $side,$link]} {
            fail pins "$side link $link has no pins"
            continue
        }
        set ys [dict get $link_y $side,$link]
        lappend bands [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $link]
    }
    set bands [lsort -real -index 0 $bands]
    for {set i 1} {$i < [llength $bands]} {incr i} {
        if {[lindex $bands $i 0] < [lindex $bands [expr {$i - 1}] 1]} {
            fail pins "$side links [lindex $bands [expr {$i - 1}] 2] and [lindex $bands $i 2] interleave"
        }
    }
}
pass pins "$pin_count signal pins checked for edge, half and layer"

# supply layers
begin
# Straps only on M8 and M9; M1 and M2 carry the rails, and M3 to M7 only the
# short pieces of via stacks.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail supply "no $name net"
        continue
    }
    set long 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set length [expr {max([$box getDX], [$box getDY]) / $dbu}]
            if {$layer in {M3 M4 M5 M6 M7} && $length > 2.0} { incr long }
        }
    }
    if {$long} { fail supply "$name has $long straps on M3 to M7" }
}
pass supply "straps only on M8 and M9"

# settings of the flow
begin
set text {}
foreach file {setup.tcl ackagg.tcl} {
    set handle [open $repo/flow/$file]
    append text [read $handle]
    close $handle
}
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} $text -> low high] || $high > 7} {
    fail layers "the flow routes signals above M7 or names no routing layers"
}
foreach {name want} {utilization 0.48 width_over_height 3.0 scan_chains 8 pin_layers {{M4 M6}} lockup_cell DLLx1_ASAP7_75t_L} {
    if {![regexp "\nset $name (\[^\n\]+)" $text -> value] || $value ne $want} {
        fail settings "the flow sets $name to '[expr {[info exists value] ? $value : {nothing}}]', not '$want'"
    }
}
pass settings "signals on M$low to M$high, 48% utilization, 3:1 outline, 8 chains, pins on M4 and M6"

# scan chains
# Follow each chain from scan_in through SI and QN (or a lockup latch's Q) to
# scan_out, and find each cell's clock port through buffers and clock gates.
proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} { return $roots($net) }
    set root ""
    foreach port [$net getBTerms] { set root [$port getName] }
    if {$root eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            foreach input {CLK A} {
                set next [$inst findITerm $input]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    set root [clock_root [$next getNet]]
                    break
                }
            }
        }
    }
    set roots($net) $root
    return $root
}

# The cells and ports that a chain net reaches, through buffers and inverters
# that repair put on it, each with the buffers and inverters on its way.
proc reached {net} {
    set found {}
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net buffers inverters
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName] $buffers $inverters]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                lappend found [list cell $inst $buffers $inverters]
            } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
                set next [expr {[regexp {^(INV|CKINVDC)} $master] ? [list $buffers [expr {$inverters + 1}]] : [list [expr {$buffers + 1}] $inverters]}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] {*}$next] }
                }
            }
        }
    }
    return $found
}

begin
set chained {}
set lengths {}
set unlatched 0
set chain_lines {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail scan "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set lockups 0
    set chain_buffers 0
    set chain_inverters 0
    set domain ""
    set latched 0
    set end ""
    while {1} {
        set next [reached $net]
        if {[llength $next] != 1} {
            fail scan "chain $chain forks or stops after $length cells at [$net getName]: [lmap item $next { lindex $item 0 }] [lmap item $next { expr {[lindex $item 0] eq "cell" ? [[lindex $item 1] getName] : [lindex $item 1]} }]"
            break
        }
        lassign [lindex $next 0] kind object buffers inverters
        incr chain_buffers $buffers
        incr chain_inverters $inverters
        if {$kind eq "port"} {
            set end $object
            break
        }
        set inst $object
        if {[dict exists $chained [$inst getName]]} {
            fail scan "chain $chain meets [$inst getName] a second time"
            break
        }
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latched 1
            incr lockups
            set net [[$inst findITerm Q] getNet]
            dict set chained [$inst getName] latch
        } else {
            set root [clock_root [[$inst findITerm CLK] getNet]]
            if {$domain ne "" && $root ne $domain && !$latched} { incr unlatched }
            set domain $root
            set latched 0
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} break
    }
    if {$end ne "scan_out\[$chain\]"} { fail scan "chain $chain ends at '$end', not scan_out\[$chain\]" }
    lappend lengths $length
    # Every cell inverts through QN, and so does every inverter that repair added.
    set parity [expr {($length + $chain_inverters) % 2 ? "inverted" : "true"}]
    lappend chain_lines [format "  chain %d: %d cells, %d lockups, %d buffers and %d inverters between cells, scan_out %s" \
        $chain $length $lockups $chain_buffers $chain_inverters $parity]
}
set chained_cells [llength [lsearch -all -not [dict values $chained] latch]]
if {$chained_cells != [llength $scan_cells]} {
    fail scan "$chained_cells of [llength $scan_cells] scan cells are on a chain"
}
if {$unlatched} { fail scan "$unlatched changes of clock without a lockup latch" }
if {[llength $lengths] == 8 && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 10.0} {
        fail scan [format "chains of %s differ by %.1f%%" $lengths $spread]
    } else {
        pass scan [format "8 chains of %s, longest %.2f%% over shortest" [join $lengths { }] $spread]
    }
} else {
    fail scan "chains of [join $lengths { }]"
}
puts [join $chain_lines \n]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"

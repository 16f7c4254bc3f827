# Reads the hand-off views of ackagg back and holds them to the routed layout
#
# CHECK_STEP is abstract, sdc, block or model, each run in a session of its
# own. CHECK_LEF, CHECK_SDC, CHECK_LIB and CHECK_OUT stand in for the views'
# own files and work folder, which the bad cases use.

set repo [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set step $::env(CHECK_STEP)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEW_WORK)
set out_dir [setting CHECK_OUT $work_dir]
set platform [setting PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
if {$step ne "abstract"} {
    set view_mode $::env(VIEW_MODE)
    set view_corner $::env(VIEW_CORNER)
    set case ${view_mode}_$view_corner
}

# The model's slack at a port may lie this many ps above the block's
# (optimistic) or below it (pessimistic). Its tables are read at the bench's
# own slews and load, so only rounding and the tables' interpolation stand
# between the two. On run R3 the model lay between 1.0 ps below and 0.005 ps
# above the block at every port.
set slack_optimism 0.5
set slack_pessimism 2.0

set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
set mark 0
proc begin {} {
    set ::mark $::failures
}
proc pass {rule text} {
    if {$::failures == $::mark} { puts "pass $rule: $text" }
}
proc finish {} {
    set label [expr {$::step eq "abstract" ? "abstract" : "$::step $::case"}]
    if {$::failures} {
        puts "views $label: $::failures rules failed"
        exit 1
    }
    puts "views $label: every rule passed"
    exit 0
}

proc need {args} {
    foreach file $args {
        if {![file readable $file]} {
            fail input "no file at $file"
            finish
        }
    }
}

# names of the first list that the second lacks
proc absent {names others} {
    set found [dict create {*}[concat {*}[lmap name $others { list $name 1 }]]]
    lmap name $names { if {[dict exists $found $name]} continue; set name }
}

# missing and extra names, at most ten of each
proc difference {wanted found} {
    set text {}
    foreach {label names} [list missing [absent $wanted $found] extra [absent $found $wanted]] {
        if {[llength $names]} { lappend text "$label [lrange $names 0 9]" }
    }
    join $text ", "
}

# side of a point and its offset along that side, in database units
proc side_of {x y width height} {
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    list $side [expr {$side in {west east} ? $y : $x}]
}

# Signal ports of the layout from the head of the DEF, up to its PINS end:
# {name {direction layer x y width height}}, centres in database units.
proc read_def_pins {def_file} {
    set ports {}
    set die {}
    set units 0
    set declared -1
    set name ""
    set line ""
    set def [open $def_file]
    while {[gets $def line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
        } elseif {[regexp {^PINS (\d+) ;} $line -> declared]} {
        } elseif {$line eq "END PINS"} {
            break
        } elseif {$declared >= 0 && [regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
            set use SIGNAL
            regexp {\+ USE (\w+)} $rest -> use
            regexp {\+ DIRECTION (\w+)} $rest -> direction
            dict set ::def_uses $name $use
            if {$use ne "SIGNAL"} { set name "" }
        } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
            set shape [list $layer $a $b $c $d]
        } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
            lassign $shape layer a b c d
            dict set ports $name [list [string tolower $direction] $layer \
                [expr {$x + ($a + $c) / 2}] [expr {$y + ($b + $d) / 2}] [expr {$c - $a}] [expr {$d - $b}]]
            set name ""
        }
    }
    close $def
    if {![llength $die] || !$units || $line ne "END PINS"} {
        fail input "$def_file has no DIEAREA, UNITS or complete PINS section"
        finish
    }
    if {[dict size $::def_uses] != $declared} {
        fail input "$def_file declares $declared pins and lists [dict size $::def_uses]"
        finish
    }
    list $units $die $ports
}

# Rows of the pin order document: {name {side layer offset}}, offsets in um.
proc read_pin_order {doc_file} {
    set rows {}
    set side ""
    set in [open $doc_file]
    while {[gets $in line] >= 0} {
        if {[regexp {^(West|East|South|North) edge} $line -> title]} {
            set side [string tolower $title]
        } elseif {$side ne "" && [regexp {^   (\S+), (input|output|inout), [^,]+, (\w+), (\d+|-), (-?[\d.]+)$} $line -> name direction layer track offset]} {
            if {[dict exists $rows $name]} {
                fail pin-order "$name is listed twice in $doc_file"
            }
            dict set rows $name [list $side $layer $offset]
        } elseif {$side ne "" && [regexp {^   [^ :]} $line]} {
            fail pin-order "unread row in $doc_file: $line"
        }
    }
    close $in
    if {![dict size $rows]} {
        fail pin-order "$doc_file lists no pins"
        finish
    }
    return $rows
}

# pins of a placed shape against the document
proc match_pin_order {source rows shapes units} {
    set wrong {}
    dict for {name shape} $shapes {
        lassign $shape side layer offset
        if {![dict exists $rows $name]} continue
        lassign [dict get $rows $name] doc_side doc_layer doc_offset
        if {$side ne $doc_side || $layer ne $doc_layer || abs($offset / double($units) - $doc_offset) > 0.0005} {
            lappend wrong [format "%s at %s %s %.3f, listed %s %s %.3f" $name $side $layer \
                [expr {$offset / double($units)}] $doc_side $doc_layer $doc_offset]
        }
    }
    set text [difference [dict keys $rows] [dict keys $shapes]]
    if {$text ne ""} {
        fail pin-order "$source against the document: $text"
    }
    if {[llength $wrong]} {
        fail pin-order "[llength $wrong] pins of $source differ from the document, as [lrange $wrong 0 4]"
    }
}

# A crash of the tool or of this script counts as a failed rule.
if {[catch {

if {$step eq "abstract"} {
    set def_file $::env(CHECK_DEF)
    set lef_file [setting CHECK_LEF $views_dir/ackagg.lef]
    set doc_file [setting PIN_ORDER_DOC $repo/doc/pin_order.rst]
    need $def_file $lef_file $doc_file

    # ports of the layout
    set def_uses {}
    lassign [read_def_pins $def_file] def_units die def_ports
    set die_width [expr {([lindex $die 2] - [lindex $die 0]) / double($def_units)}]
    set die_height [expr {([lindex $die 3] - [lindex $die 1]) / double($def_units)}]
    puts [format "layout: %d ports (%d signal), die %.3f x %.3f um" \
        [dict size $def_uses] [dict size $def_ports] $die_width $die_height]

    # abstract
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster ackagg]
    if {$master eq "NULL"} {
        fail lef "$lef_file has no macro ackagg"
        finish
    }

    begin
    set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($lef_units)}]
    set height [expr {[$master getHeight] / double($lef_units)}]
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail lef-size [format "%.3f x %.3f um against the die's %.3f x %.3f" $width $height $die_width $die_height]
    }
    pass lef-size [format "%.3f x %.3f um, as the die" $width $height]

    # {name {side layer offset width height}} of each signal pin of the LEF
    begin
    set lef_pins {}
    set lef_shapes {}
    set pin_layers {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend lef_pins $name
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        if {[llength $boxes] != 1} {
            fail lef-pins "$name has [llength $boxes] shapes on {$layers}, not one"
            continue
        }
        set box [lindex $boxes 0]
        dict set pin_layers $layers 1
        lassign [side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$master getWidth] [$master getHeight]] side offset
        dict set lef_shapes $name [list $side $layers $offset [$box getDX] [$box getDY]]
    }
    set text [difference [dict keys $def_uses] $lef_pins]
    if {$text ne ""} {
        fail lef-pins "[llength $lef_pins] pins for [dict size $def_uses] ports, $text"
    }
    pass lef-pins "[llength $lef_pins] pins, one for each port of the layout, each signal pin one shape"

    begin
    set layers [lsort [dict keys $pin_layers]]
    if {![llength $layers] || [llength [absent $layers {M4 M6}]]} {
        fail lef-layers "signal pins on {$layers}, not only M4 and M6"
    }
    pass lef-layers "signal pins on $layers"

    begin
    set obstruction_layers {}
    set reach {0 0 0 0}
    foreach box [$master getObstructions] {
        lappend obstruction_layers [[$box getTechLayer] getName]
        set reach [list [expr {min([lindex $reach 0], [$box xMin])}] [expr {min([lindex $reach 1], [$box yMin])}] \
            [expr {max([lindex $reach 2], [$box xMax] - [$master getWidth])}] \
            [expr {max([lindex $reach 3], [$box yMax] - [$master getHeight])}]]
    }
    set obstruction_layers [lsort -unique $obstruction_layers]
    set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} continue
        $layer getName
    }]
    if {![llength $obstruction_layers]} {
        fail lef-obstructions "none"
    } elseif {[llength [absent $layers $obstruction_layers]]} {
        fail lef-obstructions "the pin layers [absent $layers $obstruction_layers] have none"
    }
    set open [absent $routing_layers $obstruction_layers]
    pass lef-obstructions "on [expr {[llength $routing_layers] - [llength $open]}] routing layers, open on {$open}"

    # Metal that stands past the outline, such as via enclosures at the edge
    # pins, is told but allowed.
    lassign $reach west south east north
    if {$west < 0 || $south < 0 || $east > 0 || $north > 0} {
        puts [format "note lef-obstructions: past the outline by %.3f um west, %.3f south, %.3f east, %.3f north" \
            [expr {-$west / double($lef_units)}] [expr {-$south / double($lef_units)}] \
            [expr {$east / double($lef_units)}] [expr {$north / double($lef_units)}]]
    }

    # pin order
    # Side, layer and offset along the edge of every signal pin, in the LEF and
    # in the layout, against the document that the neighbours abut to.
    begin
    set rows [read_pin_order $doc_file]
    match_pin_order LEF $rows $lef_shapes $lef_units
    set def_shapes {}
    set layout_width [expr {[lindex $die 2] - [lindex $die 0]}]
    set layout_height [expr {[lindex $die 3] - [lindex $die 1]}]
    dict for {name port} $def_ports {
        lassign $port direction layer x y
        set placed [side_of [expr {$x - [lindex $die 0]}] [expr {$y - [lindex $die 1]}] $layout_width $layout_height]
        dict set def_shapes $name [list [lindex $placed 0] $layer [lindex $placed 1]]
    }
    match_pin_order layout $rows $def_shapes $def_units
    pass pin-order "[dict size $rows] pins of the document at the LEF's and the layout's side, layer and offset"

    # pass-through
    # pt_in_valid and each pt_in_flit bit on the west edge stand at the same
    # offset, layer and size as their out bits on the east edge.
    begin
    set pairs [list pt_in_valid pt_out_valid]
    for {set bit 0} {[dict exists $lef_shapes "pt_in_flit\[$bit\]"] || [dict exists $lef_shapes "pt_out_flit\[$bit\]"]} {incr bit} {
        lappend pairs "pt_in_flit\[$bit\]" "pt_out_flit\[$bit\]"
    }
    set wrong {}
    foreach {in_name out_name} $pairs {
        if {![dict exists $lef_shapes $in_name] || ![dict exists $lef_shapes $out_name]} {
            lappend wrong "$in_name or $out_name missing"
            continue
        }
        lassign [dict get $lef_shapes $in_name] in_side in_layer in_offset in_dx in_dy
        lassign [dict get $lef_shapes $out_name] out_side out_layer out_offset out_dx out_dy
        if {$in_side ne "west" || $out_side ne "east" || $in_layer ne $out_layer || $in_offset != $out_offset
            || $in_dx != $out_dx || $in_dy != $out_dy} {
            lappend wrong [format "%s %s %s %.3f and %s %s %s %.3f" $in_name $in_side $in_layer \
                [expr {$in_offset / double($lef_units)}] $out_name $out_side $out_layer [expr {$out_offset / double($lef_units)}]]
        }
    }
    if {[llength $wrong]} {
        fail pass-through "[llength $wrong] of [expr {[llength $pairs] / 2}] pairs do not line up, as [lrange $wrong 0 4]"
    }
    pass pass-through "[expr {[llength $pairs] / 2}] in and out pairs at the same offset, layer and size, west and east"
    finish
}

# timing steps: the corner's libraries alone
set flow_corners [list $view_corner]
set bench_top ackagg_view_bench
set block_table $out_dir/check_${case}_block.tsv
set bench_verilog $out_dir/check_${case}_bench.v

# The bench times every port from its own clock at the clock port, with no
# budget, no reference pin, ideal input edges and the SDC's load. Around the
# model it keeps only the derates of the whole design: the model's check arcs
# carry the block's own derates, and its delay arcs take those of the top.
proc bench_sdc {sdc_file out_file keep_derates} {
    set in [open $sdc_file]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $out_file w]
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell} $line]} {
            fail bench "$sdc_file sets a port driver, which would enter every arc"
        }
        if {!$keep_derates && [regexp {^\s*set_timing_derate.*\[get_} $line]} continue
        if {[regexp {^\s*set_(input|output)_delay} $line]} {
            regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
            regsub -all { -(max|min) -?[\d.]+ } $line { -\1 0 } line
        }
        puts $out $line
    }
    close $out
}

proc port_slacks {names} {
    set slacks {}
    foreach name $names {
        set port [get_ports $name]
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

if {$step eq "sdc"} {
    set handoff_sdc [setting CHECK_SDC $views_dir/ackagg_$case.sdc]
    set resolved_sdc $work_dir/${case}_resolved.sdc
    need $handoff_sdc $resolved_sdc

    begin
    set in [open $handoff_sdc]
    set text [read $in]
    close $in
    foreach {pattern what} {
        {(^|\n)\s*source\s} "a source command"
        {/opt/} "a path under /opt"
        {at_mean_arrival|mean_clock_arrival} "a budget procedure"
        {flow_scan_free} "a flow variable"
    } {
        if {[regexp $pattern $text]} {
            fail sdc-alone "$handoff_sdc holds $what"
        }
    }
    pass sdc-alone "no source command, installed path, budget procedure or flow variable"

    # A fresh session reads the hand-off SDC alone, and the constraints that
    # it sets must be those of the mode's own SDC on the routed design.
    source $repo/flow/setup.tcl
    read_db [setting VIEW_SOURCE $build_dir/final]/ackagg.odb
    read_sdc $handoff_sdc
    set written [file tempfile written_file check_views.sdc]
    close $written
    write_sdc -digits 4 $written_file
    set constraints {}
    foreach {label file} [list handoff $written_file resolved $resolved_sdc] {
        set in [open $file]
        dict set constraints $label [lmap line [split [read $in] "\n"] {
            if {[regexp {^\s*(#|$)} $line]} continue
            set line
        }]
        close $in
    }
    file delete $written_file

    begin
    set ports {}
    set pins {}
    foreach label {handoff resolved} {
        set port_lines [lsearch -all -inline -regexp [dict get $constraints $label] {^set_(input|output)_delay }]
        dict set ports $label $port_lines
        dict set pins $label [lsort -unique [lmap line $port_lines {
            if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} { set pin none }
            set pin
        }]]
    }
    set handoff_ports [dict get $ports handoff]
    set resolved_ports [dict get $ports resolved]
    if {![llength $resolved_ports]} {
        fail sdc-ports "the resolved SDC has no port delays"
    } elseif {[lsort $handoff_ports] ne [lsort $resolved_ports]} {
        set missing [absent $resolved_ports $handoff_ports]
        set extra [absent $handoff_ports $resolved_ports]
        fail sdc-ports "[llength $missing] port delays differ, as {[lindex $missing 0]} against {[lindex $extra 0]}"
    }
    if {"none" in [dict get $pins handoff]} {
        fail sdc-ports "port delays without a reference pin"
    }
    pass sdc-ports "[llength $handoff_ports] port delays as resolved, reference pins [dict get $pins handoff]"

    begin
    set others_handoff [lsearch -all -inline -not -regexp [dict get $constraints handoff] {^set_(input|output)_delay }]
    set others_resolved [lsearch -all -inline -not -regexp [dict get $constraints resolved] {^set_(input|output)_delay }]
    if {[lsort $others_handoff] ne [lsort $others_resolved]} {
        set missing [absent $others_resolved $others_handoff]
        set extra [absent $others_handoff $others_resolved]
        fail sdc-rest "[llength $missing] other constraints differ, as {[lindex $missing 0]} against {[lindex $extra 0]}"
    }
    pass sdc-rest "[llength $others_handoff] clock, load, driver, derate and case constraints as resolved"
    finish
}

if {$step eq "block"} {
    set final_dir [setting VIEW_SOURCE ""]
    set spef_file [setting VIEW_SPEF $final_dir/ackagg.spef]
    set model_sdc $work_dir/${case}_undriven.sdc
    need $final_dir/ackagg.odb $spef_file $model_sdc

    source $repo/flow/setup.tcl
    read_db $final_dir/ackagg.odb
    read_spef $spef_file
    bench_sdc $model_sdc $out_dir/check_${case}_block.sdc 1
    read_sdc $out_dir/check_${case}_block.sdc
    set_propagated_clock [all_clocks]

    # bench around the model, with the block's own ports
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set high [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit) : $bit}]
            dict set buses $bus [list $direction $high]
        } else {
            dict set buses $name [list $direction ""]
        }
    }
    set out [open $bench_verilog w]
    puts $out "module $bench_top ([join [dict keys $buses] {, }]);"
    dict for {bus info} $buses {
        lassign $info direction high
        puts $out [expr {$high eq "" ? "  $direction $bus;" : "  $direction \[$high:0\] $bus;"}]
    }
    puts $out "  ackagg u_block ([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
    puts $out "endmodule"
    close $out

    set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk}} continue
        $bterm getName
    }]]
    set out [open $block_table w]
    dict for {name slacks} [port_slacks $names] {
        puts $out [join [list $name {*}$slacks] "\t"]
    }
    close $out
    puts "block $case: [llength $names] port slacks in $block_table"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    finish
}

if {$step eq "model"} {
    set lib_file [setting CHECK_LIB $views_dir/ackagg_$case.lib]
    set model_sdc $work_dir/${case}_undriven.sdc
    need $lib_file $model_sdc $block_table $bench_verilog [setting CHECK_LEF $views_dir/ackagg.lef]

    set block {}
    set in [open $block_table]
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] name slack_max slack_min
        dict set block $name [list $slack_max $slack_min]
    }
    close $in

    read_liberty $lib_file
    set library [get_name [lindex [get_libs *] end]]
    set cell [lindex [get_lib_cells -quiet $library/ackagg] 0]
    if {$cell eq ""} {
        fail $case-cell "no cell ackagg in $lib_file"
        finish
    }

    # Bus headers are left out, so that each bit stands for one port.
    begin
    set bits {}
    foreach port [get_lib_pins -quiet $library/ackagg/*] {
        if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} continue
        lappend bits [get_name $port]
    }
    set text [difference [concat [dict keys $block] clk axi_clk] $bits]
    if {$text ne ""} {
        fail $case-pins "[llength $bits] pins for [expr {[dict size $block] + 2}] signal ports, $text"
    }
    pass $case-pins "[llength $bits] pins, one for each signal port"

    begin
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from eq "NULL" || $to eq "NULL"} continue
        dict incr arcs [list [get_name $to] [get_name $from] [$arc_set role]]
    }
    foreach clock {clk axi_clk} {
        if {![dict exists $arcs [list $clock $clock period]] || ![dict exists $arcs [list $clock $clock width]]} {
            fail $case-clocks "$clock has no period or pulse width check"
        }
    }
    pass $case-clocks "clk and axi_clk with period and pulse width checks"

    # model in the block's bench, with the hand-off abstract
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef [setting CHECK_LEF $views_dir/ackagg.lef]
    read_verilog $bench_verilog
    link_design $bench_top
    bench_sdc $model_sdc $out_dir/check_${case}_model.sdc 0
    read_sdc $out_dir/check_${case}_model.sdc
    set_propagated_clock [all_clocks]
    set model [port_slacks [dict keys $block]]
    set out [open $out_dir/check_${case}_model.tsv w]
    dict for {name slacks} $model {
        puts $out [join [list $name {*}[dict get $block $name] {*}$slacks] "\t"]
    }
    close $out

    # Both must time a port or neither. The hold and setup slacks of an input
    # stand for the model's check arcs, those of an output for its
    # clock-to-output arcs.
    begin
    set timed 0
    set worst {0 ""}
    set wrong {}
    dict for {name slacks} $block {
        foreach side {max min} block_slack $slacks model_slack [dict get $model $name] {
            if {$block_slack eq "INF" || $model_slack eq "INF"} {
                if {$block_slack ne $model_slack} {
                    lappend wrong "$name $side: block $block_slack, model $model_slack"
                }
                continue
            }
            incr timed
            set delta [expr {$model_slack - $block_slack}]
            if {abs($delta) > abs([lindex $worst 0])} {
                set worst [list $delta "$name $side"]
            }
            if {$delta > $slack_optimism || $delta < -$slack_pessimism} {
                lappend wrong [format "%s %s: block %.2f, model %.2f ps" $name $side $block_slack $model_slack]
            }
        }
    }
    if {!$timed} {
        fail $case-arcs "no port is timed"
    }
    if {[llength $wrong]} {
        fail $case-arcs "[llength $wrong] port slacks more than $slack_optimism ps above or $slack_pessimism ps below\
            the block's, as [lrange $wrong 0 4]"
    }
    pass $case-arcs [format "%d slacks of %d ports from %.1f ps below to %.1f ps above the block's, the widest %+.2f ps at %s" \
        $timed [dict size $block] $slack_pessimism $slack_optimism {*}$worst]
    finish
}

fail step "CHECK_STEP is $step, not abstract, sdc, block or model"

} message]} {
    fail run $message
}
finish

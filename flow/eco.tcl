# ackagg ECO: repair of the last timing and load misses on the routed design

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/stage.tcl

set source_dir $build_dir/final
set reports $build_dir/eco
file mkdir $reports
set report_file $reports/report.txt

read_db $source_dir/ackagg.odb
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The final stage extracts once and reads the same SPEF into each corner.
proc read_parasitics {file} {
    foreach corner $::flow_corners {
        read_spef -corner $corner $file
    }
}
read_parasitics $source_dir/ackagg.spef

# misses
# Judged with scan_en free, as the repairs see the design, so that hold on
# the shift paths counts as well.
proc misses {} {
    set result {}
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        foreach {side name} {max setup min hold} {
            dict set result $corner ${name}_wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set result $corner ${name}_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]
            dict set result $corner ${name}_ends [llength $ends]
        }
        dict set result $corner slew [sta::max_slew_violation_count $scene]
        dict set result $corner capacitance [sta::max_capacitance_violation_count $scene]
    }
    return $result
}

# Misses of the given kinds, summed over the corners.
proc count_misses {table kinds} {
    set count 0
    dict for {corner row} $table {
        foreach kind $kinds {
            incr count [dict get $row $kind]
        }
    }
    return $count
}

proc write_misses {out title table} {
    puts $out $title
    puts $out [format "%-6s %10s %10s %6s %10s %10s %6s %6s %6s" corner setup_wns setup_tns ends \
        hold_wns hold_tns ends slew cap]
    dict for {corner row} $table {
        dict with row {
            puts $out [format "%-6s %10.1f %10.1f %6d %10.1f %10.1f %6d %6d %6d" $corner \
                $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends $slew $capacitance]
        }
    }
    puts $out ""
}

set before [misses]
set out [open $report_file w]
puts $out "ackagg ECO report, written by flow/eco.tcl"
puts $out "source $source_dir/ackagg.odb, slack in ps, scan_en free"
puts $out ""
write_misses $out "before" $before
close $out

# nothing missed
# The final stage's files pass through unchanged, so later steps read one
# place either way.
if {![count_misses $before {setup_ends hold_ends slew capacitance}]} {
    foreach suffix {odb def v spef} {
        file copy -force $source_dir/ackagg.$suffix $reports/ackagg.$suffix
    }
    set out [open $report_file a]
    puts $out "nothing missed: no change, the final stage's database is copied through"
    close $out
    report_stage_timing $reports/timing.txt
    exit
}

# cells and nets before the repair
remove_fillers
proc net_pins {net} {
    set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
    foreach port [$net getBTerms] { lappend pins [$port getName] }
    lsort $pins
}
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
}

# repair on the routed design
# Nets that the repair leaves alone keep their extracted parasitics. Setup
# keeps the flow's margin, since new wires are only estimated until the
# extraction at the end.
global_route -start_incremental
if {[count_misses $before {slew capacitance}]} {
    repair_design
}
if {[count_misses $before setup_ends]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[count_misses $before hold_ends]} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
}

# legalize the new and resized cells alone
set added {}
set resized {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex $cell_before($name) 0]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
set removed [expr {[array size cell_before] - ([llength [$block getInsts]] - [llength $added])}]
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved
set touched {}
foreach inst [concat $added $resized] {
    dict set touched [$inst getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && ([$inst getLocation] ne [lindex $cell_before($name) 1]
            || [$inst getOrient] ne [lindex $cell_before($name) 2])} {
        dict set touched $name 1
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$changed} {
        foreach term [$net getITerms] {
            if {[dict exists $touched [[$term getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# detailed route
# On a routed design the router can stop on a pin that it finds no way into
# (DRT-1231), on a net that the repair did not touch. The wires of the nets
# that its message names are taken out too, and the route runs once more.
proc route {} {
    global reports route_seed
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -or_seed $route_seed -verbose 1
}
if {[catch route message]} {
    set block [ord::get_db_block]
    set named {}
    foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend named $net }
    }
    if {![string match *DRT-1231* $message] || ![llength $named]} {
        error $message
    }
    foreach net $named {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted [$net getName]
    }
    route
}
set file [open $reports/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

# fill as in the final stage
set filler_cells {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $reports/ackagg.odb
write_def $reports/ackagg.def
write_verilog $reports/ackagg.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $reports/ackagg.spef
read_parasitics $reports/ackagg.spef
set after [misses]

set out [open $report_file a]
write_misses $out "after" $after
puts $out [format "changes: %d cells added, %d resized, %d removed, %d nets rerouted, %d router violations" \
    [llength $added] [llength $resized] $removed [llength $rerouted] $router_violations]
puts $out ""
puts $out "added"
foreach inst $added {
    puts $out "  [$inst getName] [[$inst getMaster] getName]"
}
puts $out "resized"
foreach inst $resized {
    puts $out "  [$inst getName] [lindex $cell_before([$inst getName]) 0] -> [[$inst getMaster] getName]"
}
puts $out "rerouted"
foreach name [lsort -unique $rerouted] {
    puts $out "  $name"
}
close $out

report_stage_timing $reports/timing.txt
report_paths_by_unit $reports/paths_by_unit.txt

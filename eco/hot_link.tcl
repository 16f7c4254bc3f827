# Hot-link ECO: the fix of release 1.3 patched into release 1.2's routed database

set flow_corners {slow fast}
source $::env(REPO_DIR)/flow/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $::env(REPO_DIR)/eco/hot_link_steps.tcl

set eco_dir $::env(HOT_ECO_DIR)
set steps_dir $eco_dir/steps
file mkdir $steps_dir
set patch_file $::env(HOT_PATCH)
set grid_dir $build_dir/grid
set report_file $eco_dir/report.txt

# Each step saves its database and state, so that a run can start again at a
# later step (HOT_ECO_FROM) from what the step before it saved, or stop after
# one (HOT_ECO_UNTIL) to be judged first.
set step_names {patch scan place grt repair route finish}
proc step_setting {name default} {
    set step [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    set index [lsearch -exact $::step_names $step]
    if {$index < 0} { error "hot ECO: $name is one of $::step_names, not $step" }
    return $index
}
set first_index [step_setting HOT_ECO_FROM patch]
set last_index [step_setting HOT_ECO_UNTIL finish]

proc wanted {step} {
    expr {[lsearch -exact $::step_names $step] >= $::first_index}
}

proc step_file {step suffix} {
    format "%s/%d_%s.%s" $::steps_dir [expr {[lsearch -exact $::step_names $step] + 1}] $step $suffix
}

proc save_step {step} {
    global state
    write_db [step_file $step odb]
    write_state [step_file $step state] $state
    puts "hot ECO: step $step saved"

    # A run that stops early fails, so that make takes none of its outputs as made.
    if {[lsearch -exact $::step_names $step] >= $::last_index} {
        puts "hot ECO: stopped after step $step, as HOT_ECO_UNTIL asks"
        exit 1
    }
}

if {$first_index == 0} {
    read_db $grid_dir/ackagg.odb
    set state [dict create added {} removed {} dropped {} flops {} touched {} stitched {} resized {} repair_cells {}]
} else {
    set previous [lindex $step_names [expr {$first_index - 1}]]
    read_db [step_file $previous odb]
    set state [read_state [step_file $previous state]]
}
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing
# Unchanged nets keep the grid database's extracted parasitics, and the nets
# that the ECO touched are estimated from their placement or global routes.
# The timer estimates a net anew when its pins change, but that estimate
# reads far too long on nets of many loads (542 fF of wire on a net of 86
# pins in a 32 x 63 um box, where estimate_parasitics gives 30), so every
# judgement sets these parasitics afresh.
proc mix_parasitics {source} {
    global flow_corners grid_dir steps_dir state
    estimate_parasitics $source
    spef_without $grid_dir/ackagg.spef $steps_dir/kept.spef \
        [concat [dict keys [dict get $state touched]] [dict get $state dropped]]
    foreach corner $flow_corners {
        read_spef -corner $corner $steps_dir/kept.spef
    }
}

if {$first_index == 0} {
    foreach corner $flow_corners {
        read_spef -corner $corner $grid_dir/ackagg.spef
    }
}
if {$first_index <= [lsearch $step_names grt]} {
    global_route -start_incremental
}

# 1. patch
if {[wanted patch]} {
    dict set state timing grid [timing_views]
    dict set state chains_grid [chain_lengths [trace_chains $block $scan_chains]]
    write_state $steps_dir/grid_layout.state [layout_record $block]
    write_state $steps_dir/grid_wires.state [wire_signatures $block]

    set patch [json_read $patch_file]
    set handle [open $patch_file rb]
    dict set state patch_crc [format %08x [zlib crc32 [read $handle]]]
    close $handle
    dict set state patch_stats [patch_items $patch stats]
    apply_patch $block $patch
    puts [format "hot ECO: patch applied: %d cells and %d registers added, %d removed, %d pins rewired, %d nets touched" \
        [llength [patch_items $patch cells]] [llength [patch_items $patch registers]] \
        [llength [dict get $state removed]] [llength [patch_items $patch rewire]] [dict size [dict get $state touched]]]
    save_step patch
}

# 2. scan
# Lockup latches are not needed, since each new cell joins a chain next to
# cells of its own clock.
if {[wanted scan]} {
    set order [trace_chains $block $scan_chains]
    set targets [place_targets $block [dict get $state added]]
    set lengths [stitch_flops $block $order [dict get $state flops] $targets 0.10]
    set traced [chain_lengths [trace_chains $block $scan_chains]]
    if {$traced ne $lengths} { error "hot ECO: chains traced as $traced after stitching, expected $lengths" }
    set scan_cells 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_cells }
    }
    if {$scan_cells != [tcl::mathop::+ {*}$traced]} {
        error "hot ECO: $scan_cells scan cells, of which [tcl::mathop::+ {*}$traced] are on the chains"
    }
    dict set state chains_eco $traced
    puts "hot ECO: [llength [dict get $state flops]] scan cells stitched, chains of [join $traced { }]"
    save_step scan
}

# 3. place
if {[wanted place]} {
    remove_fillers
    set added [dict get $state added]
    set targets [place_targets $block $added]
    place_at_targets $block $targets
    legalize_only $block $added
    check_placement -verbose
    foreach name $added {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set state touched [$net getName] 1 }
        }
    }
    dict set state displacement [displacement $block $targets]
    puts [format "hot ECO: %d cells placed, %.1f um from their targets at most, %.2f um on average" \
        [llength $added] {*}[dict get $state displacement]]
    save_step place
}

# 4. global route
# The new logic is judged on estimated wires before any routing.
if {[wanted grt]} {
    mix_parasitics -placement
    dict set state timing placed [timing_views]
    dict set state through placed [timing_through $block [dict get $state added]]
    set destroyed [destroy_wires $block [dict keys [dict get $state touched]]]
    tee -variable route_log [list global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt]
    dict set state overflow grt [regexp -all -inline -line {^.*(?:overflow|exceed).*$} $route_log]
    puts "hot ECO: wires of $destroyed nets taken out, [dict size [dict get $state touched]] nets routed again"
    save_step grt
}

# 5. repair
# Only the new logic is repaired: every other cell and every net that the ECO
# left alone is marked dont_touch for the repair. The other cells are locked
# as well, because repair shifts neighbours to make room for its buffers.
# The clock nets and scan enables stay dont_touch, and -skip_last_gasp keeps
# repair off the clock tree. The patch leaves out the buffers of the fixed
# netlist, so its nets of many loads get theirs from repair_design.
if {[wanted repair]} {
    mix_parasitics -global_routing
    global_route -start_incremental
    set added [dict get $state added]
    set movable {}
    foreach name $added { dict set movable $name 1 }
    set free [dict get $state touched]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {![dict exists $movable [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    set pins_before {}
    foreach net [$block getNets] {
        set name [$net getName]
        set keep [expr {[$net isSpecial] || ![dict exists $free $name]}]
        foreach term [$net getITerms] {
            if {[clock_pin $term] || [[$term getMTerm] getName] eq "SE"} { set keep 1 }
        }
        if {$keep} {
            $net setDoNotTouch 1
        } else {
            dict set pins_before $name [net_pins $net]
        }
    }

    set locked [lock_others $block $added]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells

    set repair_cells {}
    set resized [dict get $state resized]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend repair_cells $name
        } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            if {![dict exists $movable $name]} { error "hot ECO: repair resized $name, which is dont_touch" }
            if {![dict exists $resized $name]} { dict set resized $name [dict get $masters $name] }
        }
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
    dict set state resized $resized
    dict lappend state added {*}$repair_cells
    dict lappend state repair_cells {*}$repair_cells

    detailed_placement
    check_placement -verbose
    unlock $locked

    # nets whose pins changed in the repair, and the nets of the cells that
    # the repair added, resized or moved
    set touched [dict get $state touched]
    dict for {name pins} $pins_before {
        set net [$block findNet $name]
        if {$net ne "NULL" && $pins ne [net_pins $net]} { dict set touched $name 1 }
    }
    foreach name [concat [dict get $state added] [dict keys $resized]] {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict set state touched $touched
    set destroyed [destroy_wires $block [dict keys $touched]]
    tee -variable route_log [list global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt]
    dict set state overflow repair [regexp -all -inline -line {^.*(?:overflow|exceed).*$} $route_log]

    mix_parasitics -global_routing
    dict set state timing repaired [timing_views]
    dict set state through repaired [timing_through $block [dict get $state added]]
    puts [format "hot ECO: repair added %d cells and resized %d, wires of %d more nets taken out" \
        [llength $repair_cells] [dict size $resized] $destroyed]
    save_step repair
}

# 6. detailed route
# On a routed design the router can stop on a pin that it finds no way into
# (DRT-1231), on a net that the ECO did not touch. The wires of the nets
# that its message names are taken out too, and the route runs once more.
proc route {} {
    global eco_dir route_seed
    detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -or_seed $route_seed -verbose 1
}
if {[wanted route]} {
    destroy_wires $block [dict keys [dict get $state touched]]
    if {[catch route message]} {
        set named {}
        foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
            set net [$block findNet $word]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend named [$net getName] }
        }
        if {![string match *DRT-1231* $message] || ![llength $named]} {
            error $message
        }
        destroy_wires $block $named
        foreach name $named { dict set state touched $name 1 }
        dict set state route_retry $named
        route
    }
    set file [open $eco_dir/drc.rpt]
    dict set state violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    save_step route
}

# 7. fill, views and timing on extracted wires
set filler_cells {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $eco_dir/ackagg.odb
write_def $eco_dir/ackagg.def
write_verilog $eco_dir/ackagg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $eco_dir/ackagg.spef
foreach corner $flow_corners {
    read_spef -corner $corner $eco_dir/ackagg.spef
}
dict set state timing final [timing_views]
dict set state through final [timing_through $block [dict get $state added]]

# what the ECO changed against the grid database
set grid_wires [read_state $steps_dir/grid_wires.state]
set rerouted {}
dict for {name signature} [wire_signatures $block] {
    if {![dict exists $grid_wires $name] || [dict get $grid_wires $name] ne $signature} { lappend rerouted $name }
}
set frozen [compare_layout $block [read_state $steps_dir/grid_layout.state] [dict get $state added] \
    [dict get $state removed]]

write_report $report_file $state [string map [list $::env(REPO_DIR)/ ""] $patch_file] $rerouted $frozen
report_stage_timing $eco_dir/timing.txt
report_paths_by_unit $eco_dir/paths_by_unit.txt
puts "hot ECO: report written to $report_file"

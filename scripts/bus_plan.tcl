# Crossbar and pass-through segments for scripts/bus_plan.py: cells and nets
# from the routed DEF (BUS_PLAN_STEP trace), or slacks at one corner (slow or fast)

set started [clock milliseconds]
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
    puts "FAIL bus plan: $text"
    exit 1
}

proc step {text} {
    puts [format "bus plan: %-28s %6.1f s" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input {name} {
    set file [file normalize [setting $name]]
    if {![file isfile $file] || [file size $file] == 0} { fail "no input at $file ($name)" }
    return $file
}

proc stamp {label file} {
    join [list input $label $file [file size $file] [file mtime $file]] \t
}

set plan_step [setting BUS_PLAN_STEP]
set corner_sides {slow max fast min}
if {$plan_step ne "trace" && ![dict exists $corner_sides $plan_step]} {
    fail "BUS_PLAN_STEP is $plan_step, not trace, slow or fast"
}
set out_file [file normalize [setting BUS_PLAN_OUT]]

# design
# The trace reads the DEF in the router with the flow's settings. Timing reads
# the sign-off's own database, its parasitics of the corner and the
# functional constraints in OpenROAD, with the settings of the sign-off's
# timing session, so that the slacks are the sign-off's.
if {$plan_step eq "trace"} {
    set def_file [input BUS_PLAN_DEF]
    if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $repo/build/ackagg }
    set flow_corners {slow}
    source $repo/flow/setup.tcl
    step "libraries (slow)"
    read_def $def_file
    step "layout"
    set inputs [list [stamp def $def_file]]
} else {
    set corner $plan_step
    set side [dict get $corner_sides $corner]
    set db_file [input BUS_PLAN_DB]
    set spef_file [input BUS_PLAN_SPEF]
    set sdc_file [input BUS_PLAN_SDC]

    # the sign-off's libraries of this corner
    # The kit holds a second release of some groups at the fast corner, and
    # the sign-off reads the one named here.
    suppress_message STA 1212
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set suffix [dict get {slow SS fast FF} $corner]
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                fail "no library ${group}_${flavour}_${suffix} of release $release in $lib_dir"
            }
            lappend libraries {*}$found
        }
    }
    foreach library [concat $libraries [list $lib_dir/fakeregfile_128x64.lib]] {
        read_liberty $library
    }
    step "libraries ($suffix)"

    read_db $db_file
    step "database"

    # The port delays count from the mean clock arrival, which the
    # constraints take when they are read, so the parasitics come first.
    read_spef $spef_file
    step "parasitics"
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    step "constraints"
    set inputs [list [stamp db $db_file] [stamp spef $spef_file] [stamp sdc $sdc_file]]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design_size [list design [llength [$block getInsts]] [llength [$block getNets]]]

# registers and banks
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set banks {}
foreach name [dict keys $registers] {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} { dict set banks $bank 1 }
}
set banks [lsort -integer [dict keys $banks]]
if {![llength $banks]} {
    fail "no bank registers (g_bank\[*\].u_bank.*) in the layout"
}

# segments
# Each is {name from to station}. The start is a register pattern or input
# ports, the end a unit (instance prefix) or output ports.
set segments {}
foreach bank $banks {
    set b "g_bank\[$bank\]"
    lappend segments \
        [list ingress.select\[$bank\] "$b.u_arbiter.op_*" "$b.u_xbar_station" "$b.u_xbar_station"] \
        [list ingress.bank\[$bank\] "$b.u_xbar_station.*" "$b.u_bank" "$b.u_xbar_station"] \
        [list return.station\[$bank\] "$b.u_bank.ack_*" "$b.u_ack_station" "$b.u_ack_station"] \
        [list return.east\[$bank\] "$b.u_ack_station.*" "$b.u_east_buffer" "$b.u_ack_station"] \
        [list credit.station\[$bank\] "$b.u_east_buffer.credit_*" "$b.u_credit_station" "$b.u_credit_station"] \
        [list credit.bank\[$bank\] "$b.u_credit_station.*" "$b.u_bank" "$b.u_credit_station"] \
        [list stop.station\[$bank\] "g_link\[*\].u_egress.*" "$b.u_stop_station" "$b.u_stop_station"] \
        [list stop.bank\[$bank\] "$b.u_stop_station.*" "$b.u_bank" "$b.u_stop_station"]
}
lappend segments \
    [list pt.in "ports:pt_in_*" u_pt_a u_pt_a] \
    [list pt.ab "u_pt_a.*" u_pt_b u_pt_a] \
    [list pt.out "u_pt_b.*" "ports:pt_out_*" u_pt_b]

proc is_ports {pattern} {
    string match ports:* $pattern
}

proc in_unit {name unit} {
    string equal -length [string length $unit.] $unit. $name
}

proc start_objects {pattern} {
    global registers
    set starts {}
    if {[is_ports $pattern]} {
        return [get_ports -quiet [string range $pattern 6 end]]
    }
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $registers [get_full_name $cell]]} { lappend starts $cell }
    }
    return $starts
}

proc end_objects {pattern} {
    if {[is_ports $pattern]} {
        return [get_ports -quiet [string range $pattern 6 end]]
    }
    get_cells -quiet $pattern.*
}

proc centre {name} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { fail "$name is in the timing graph but not in the layout" }
        set box [$term getBBox]
    } else {
        set box [$inst getBBox]
    }
    format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Buffers and inverters, clock inverters among them, carry a bus bit.
set repeater_masters {}
proc is_repeater {master} {
    global repeater_masters
    if {![dict exists $repeater_masters $master]} {
        set cell [lindex [get_lib_cells */$master] 0]
        dict set repeater_masters $master [expr {$cell ne ""
            && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    dict get $repeater_masters $master
}

# Follows a net through buffers and inverters to the segment end, and keeps
# the nets and cells of the branches that reach it. Scan inputs are no bus.
proc follow {net bit} {
    global end_unit end_ports trace
    set reached 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regsub {.*/} [get_full_name $pin] ""] in {SI SE}} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {!$end_ports && [in_unit $name $end_unit]} {
            dict set trace load $name $master
            set reached 1
            continue
        }
        if {[dict exists $trace seen $name]} continue
        dict set trace seen $name 1
        if {![is_repeater $master]} continue
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[follow [get_nets -of_objects $output] $bit]} {
            if {[unit_of $name] ne "top"} {
                set role local
            } elseif {$master in $::hold_cells} {
                set role hold
            } else {
                set role repeater
            }
            dict set trace $role $name $master
            set reached 1
        }
    }
    if {$end_ports} {
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] ne "output"} continue
            if {![string match $end_unit [get_full_name $port]]} continue
            dict set trace load [get_full_name $port] port
            set reached 1
        }
    }
    if {$reached} {
        set net_name [get_full_name $net]
        dict set trace net $net_name $bit
        set drivers {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name $pin]
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} { lappend drivers [get_full_name $port] }
        }
        dict set trace net_driver $net_name [join $drivers " "]
    }
    return $reached
}

# Paths run from the start registers (or ports) to any endpoint of the end
# unit. The logic and wire time of a path is its arrival at the endpoint less
# its arrival at the start pin, which is the share that the budgets leave.
proc segment_timing {starts ends} {
    global side
    set paths [find_timing_paths -from $starts -to $ends -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set result [dict create endpoints 0 startpoints {}]
    foreach path $paths {
        set end_pin [get_full_name [get_property $path endpoint]]
        if {[regsub {.*/} $end_pin ""] in {SI SE}} continue
        set start_pin [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set points [get_property $path points]
        set used [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        dict incr result endpoints
        dict set result startpoints $start_pin 1
        if {![dict exists $result slack] || $slack < [dict get $result slack]} {
            dict set result slack $slack
            dict set result slack_path [list $start_pin $end_pin]
        }
        # The longest logic and wire time is the one that counts for setup,
        # the shortest for hold.
        if {![dict exists $result used]
                || ($side eq "max" && $used > [dict get $result used])
                || ($side eq "min" && $used < [dict get $result used])} {
            dict set result used $used
            dict set result used_path [list $start_pin $end_pin]
        }
    }
    return $result
}

file mkdir [file dirname $out_file]
set temporary $out_file.new
set out [open $temporary w]
foreach line $inputs {
    puts $out $line
}
puts $out [join $design_size \t]

if {$plan_step eq "trace"} {
    # trace each segment
    foreach segment $segments {
        lassign $segment name start_pattern end_pattern station
        set end_ports [is_ports $end_pattern]
        set end_unit [expr {$end_ports ? [string range $end_pattern 6 end] : $end_pattern}]
        set starts [start_objects $start_pattern]
        if {![llength $starts]} {
            fail "$name: no start register or port matches $start_pattern"
        }
        if {![llength [end_objects $end_pattern]]} {
            fail "$name: nothing matches the end $end_pattern"
        }

        set trace [dict create load {} repeater {} hold {} local {} net {} net_driver {} seen {} driver {}]
        foreach start $starts {
            set start_name [get_full_name $start]
            if {[is_ports $start_pattern]} {
                set start_master port
                set nets [get_nets -of_objects $start]
            } else {
                set start_master [get_property $start ref_name]
                set nets {}
                foreach pin [get_pins -of_objects $start -filter "direction == output"] {
                    lappend nets [get_nets -quiet -of_objects $pin]
                }
            }
            foreach net $nets {
                if {$net ne "" && [follow $net $start_name]} {
                    dict set trace driver $start_name $start_master
                }
            }
        }
        if {![dict size [dict get $trace net]]} {
            fail "$name: no net leads from $start_pattern to $end_pattern"
        }

        set station_cells {}
        foreach cell [get_cells -quiet $station.*] {
            set cell_name [get_full_name $cell]
            if {[dict exists $registers $cell_name]} {
                dict set station_cells $cell_name [get_property $cell ref_name]
            }
        }
        if {![dict size $station_cells]} {
            fail "$name: station $station has no registers"
        }

        puts $out [join [list segment $name $start_pattern $end_pattern $station \
            [dict size [dict get $trace driver]]] \t]
        foreach kind {driver local repeater hold load} {
            dict for {cell master} [dict get $trace $kind] {
                puts $out [join [list cell $name $kind $cell $master [centre $cell]] \t]
            }
        }
        dict for {cell master} $station_cells {
            puts $out [join [list cell $name station $cell $master [centre $cell]] \t]
        }
        dict for {net bit} [dict get $trace net] {
            puts $out [join [list net $name $bit $net [dict get $trace net_driver $net]] \t]
        }
    }
    step "segments traced ([llength $segments])"
} else {
    puts $out [join [list corner $corner $side] \t]
    puts $out [join [list worst [format %.4f [worst_slack -$side]]] \t]
    step "worst slack"

    # time each segment
    foreach segment $segments {
        lassign $segment name start_pattern end_pattern station
        set starts [start_objects $start_pattern]
        set ends [end_objects $end_pattern]
        if {![llength $starts] || ![llength $ends]} {
            fail "$name: nothing matches $start_pattern or $end_pattern"
        }
        set timing [segment_timing $starts $ends]
        if {![dict get $timing endpoints]} {
            fail "$name: no timed path from $start_pattern to $end_pattern"
        }
        puts $out [join [list segment $name $start_pattern $end_pattern $station \
            [dict get $timing endpoints] [dict size [dict get $timing startpoints]] \
            [format %.4f [dict get $timing slack]] {*}[dict get $timing slack_path] \
            [format %.4f [dict get $timing used]] {*}[dict get $timing used_path]] \t]
    }
    step "segments timed ([llength $segments])"

    # drivers without parasitics
    # A segment net whose driver the SPEF does not cover is timed with no wire
    # at all, so bus_plan.py refuses one that the trace found.
    set annotation_file [file rootname $out_file].annotation.txt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set count_seen 0
    set channel [open $annotation_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set count_seen 1
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} continue
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            puts $out [join [list unannotated [string map {\\ ""} $pin]] \t]
            continue
        }
        if {[string trim $line] ne ""} {
            fail "unparsed line in $annotation_file: $line"
        }
    }
    close $channel
    if {!$count_seen} {
        fail "no annotation count in $annotation_file"
    }
    step "parasitics checked"
}

puts $out end
close $out
file rename -force $temporary $out_file
step "written $out_file"

set peak ""
catch {
    set channel [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
    close $channel
}
if {$peak ne ""} {
    puts [format "bus plan: peak memory %.0f MB" [expr {$peak / 1024.0}]]
}

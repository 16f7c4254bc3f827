# Routed and timed figures of the bus plan's segments, for scripts/bus_plan_check.py

set started [clock milliseconds]
set repo [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
    puts "FAIL bus plan check: $text"
    exit 1
}

proc step {text} {
    puts [format "bus plan check: %-30s %6.1f s" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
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

# The step is layout (lengths and positions from the routed database) or a
# corner, slow or fast, timed as the sign-off times it.
set check_step [setting BUS_CHECK_STEP]
set corner_sides {slow max fast min}
if {$check_step ne "layout" && ![dict exists $corner_sides $check_step]} {
    fail "BUS_CHECK_STEP is $check_step, not layout, slow or fast"
}
set session_file [input BUS_PLAN_SESSION]
set db_file [input BUS_CHECK_DB]
set out_file [file normalize [setting BUS_CHECK_OUT]]

# segments, nets and cells of the plan's trace
set segments {}
set nets {}
set cells {}
set channel [open $session_file]
set complete 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        segment { lappend segments [lrange $fields 1 3] }
        net { dict set nets [lindex $fields 3] 1 }
        cell { dict set cells [lindex $fields 3] [lindex $fields 4] }
        end { set complete 1 }
    }
}
close $channel
if {!$complete || ![llength $segments]} {
    fail "$session_file has no end mark or no segment"
}

file mkdir [file dirname $out_file]
set temporary $out_file.new
set out [open $temporary w]
puts $out [join [list input db $db_file [file size $db_file]] \t]

if {$check_step eq "layout"} {
    read_db $db_file
    step "database"
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Names in the database keep the escapes of the netlist, so they are
    # matched without them.
    set found 0
    foreach net [$block getNets] {
        set name [string map {\\ ""} [$net getName]]
        if {![dict exists $nets $name]} continue
        incr found
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts $out [join [list net $name unrouted] \t]
            continue
        }
        set lengths {}
        set patches 0
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            # Patches add metal at a pin or via but no length.
            if {[$shapes isPatch]} {
                incr patches
                continue
            }
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
        set fields [list net $name routed [format %.3f [expr {[$wire getLength] / $dbu}]] $patches]
        dict for {layer length} $lengths {
            lappend fields $layer [format %.3f [expr {$length / $dbu}]]
        }
        puts $out [join $fields \t]
    }
    if {$found != [dict size $nets]} {
        fail "[expr {[dict size $nets] - $found}] of the plan's [dict size $nets] nets are not in $db_file"
    }
    step "nets ($found)"

    dict for {name master} $cells {
        if {$master eq "port"} {
            set object [$block findBTerm $name]
        } else {
            set object [$block findInst $name]
            if {$object eq "NULL"} {
                set object [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
        }
        if {$object eq "NULL"} { fail "$name is not in $db_file" }
        set box [$object getBBox]
        puts $out [join [list cell $name [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
            [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] \t]
    }
    step "cells ([dict size $cells])"
} else {
    set corner $check_step
    set side [dict get $corner_sides $corner]
    set spef_file [input BUS_CHECK_SPEF]
    set sdc_file [input BUS_CHECK_SDC]
    puts $out [join [list input spef $spef_file [file size $spef_file]] \t]
    puts $out [join [list input sdc $sdc_file [file size $sdc_file]] \t]
    puts $out [join [list corner $corner $side] \t]

    # the sign-off's libraries of this corner, one release of each group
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

    puts $out [join [list worst [format %.4f [worst_slack -$side]]] \t]
    step "worst slack"

    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach segment $segments {
        lassign $segment name start_pattern end_pattern
        set starts {}
        if {[string match ports:* $start_pattern]} {
            set starts [get_ports -quiet [string range $start_pattern 6 end]]
        } else {
            foreach cell [get_cells -quiet $start_pattern] {
                if {[dict exists $registers [get_full_name $cell]]} { lappend starts $cell }
            }
        }
        if {[string match ports:* $end_pattern]} {
            set ends [get_ports -quiet [string range $end_pattern 6 end]]
        } else {
            set ends [get_cells -quiet $end_pattern.*]
        }
        if {![llength $starts] || ![llength $ends]} {
            fail "$name: nothing matches $start_pattern or $end_pattern"
        }
        set paths [find_timing_paths -from $starts -to $ends -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set count 0
        foreach path $paths {
            set end_pin [get_full_name [get_property $path endpoint]]
            if {[regsub {.*/} $end_pin ""] in {SI SE}} continue
            puts $out [join [list path $name $end_pin [get_full_name [get_property $path startpoint]] \
                [format %.4f [get_property $path slack]]] \t]
            incr count
        }
        puts $out [join [list segment $name $start_pattern $end_pattern [llength $starts] $count] \t]
    }
    step "segments timed ([llength $segments])"
}

puts $out end
close $out
file rename -force $temporary $out_file
step "written $out_file"

# Insertion delay and skew of the clock trees of a stage, at each corner
#
#   BUILD_DIR=build/ackagg CLOCK_STAGE=final openroad -exit -no_splash scripts/clock_report.tcl
#
# A register's arrival is the midpoint of its early and late clock latency,
# as the port budgets count it. Port registers are listed by their distance
# from their own mean, and macros, which are no sinks of the tree, apart.
# scripts/check_port_skew.tcl sources this file with port_skew_limit set.

set flow_corners {slow fast}
set repo [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(REPO_DIR)]} { set ::env(REPO_DIR) $repo }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $repo/build/ackagg }
source $repo/flow/setup.tcl

set checking [info exists port_skew_limit]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
if {![info exists def_file]} { set def_file $build_dir/$stage/ackagg.def }
if {![info exists spef_file]} { set spef_file $build_dir/$stage/ackagg.spef }
if {![file exists $def_file]} {
    puts "clock report: no layout at $def_file"
    exit 1
}
read_def $def_file
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The check leaves out clock reconvergence pessimism removal. It credits paths
# and leaves the arrivals at clock pins as they are, but its tags took the run
# from 2.5 GB to 6 GB.
if {$checking} { sta::set_crpr_enabled 0 }

# The finish stage leaves its extracted parasitics, earlier stages are
# estimated from the placement.
if {[file exists $spef_file]} {
    read_spef $spef_file
    set wires "extracted"
} elseif {$checking} {
    error "no parasitics at $spef_file"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# Drivers that have loads but no parasitics, as when the layout and the SPEF
# come from different runs. Drivers of nets without loads are not extracted.
set unannotated {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        if {$pin eq ""} continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
puts "wires $wires, [llength $unannotated] drivers with loads and no parasitics"
if {!$checking} { report_worst_slack -max -digits 1 }
report_clock_latency -digits 1

# {clock {corner {early late}}} of a rising clock pin
proc pin_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set clock_rise [[sta::find_clock $clock] time rise]
            set time [sta::time_sta_ui [expr {[$path arrival] - $clock_rise}]]
            if {[dict exists $found $clock $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
            }
            dict set found $clock $corner $side $time
        }
        $paths finish
    }
    return $found
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# register clock pins, macros apart
set sinks {}
set macros {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set lib_cell [get_property $inst ref_name]
    set is_macro [string match fakeregfile* $lib_cell]
    if {!$is_macro} { dict set clock_pins [get_full_name $inst] [get_full_name $pin] }
    dict for {clock corners} [pin_latency $pin] {
        dict for {corner sides} $corners {
            if {![dict exists $sides min] || ![dict exists $sides max]} continue
            set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
            if {$is_macro} {
                dict lappend macros $clock,$corner $middle
            } else {
                dict set sinks $clock $corner [get_full_name $pin] $middle
            }
        }
    }
}

# port registers
# The first register behind every input and the last one ahead of every
# output of the functional port groups. Clock, reset and scan ports have no
# port budget and are left out. Clock gates and macros that a port reaches
# are no sinks of the tree and are counted apart.
set port_groups {in_* out_* pt_* s_axi_*}
proc functional {ports} {
    global port_groups
    set names {}
    foreach port $ports {
        set name [get_name $port]
        foreach group $port_groups {
            if {[string match $group $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}
set port_registers {}
set other_ends {}
set through {}
foreach {direction pins} [list \
    in [get_fanout -from [get_ports [functional [all_inputs -no_clocks]]] -endpoints_only -flat] \
    out [get_fanin -to [get_ports [functional [all_outputs]]] -startpoints_only -flat]] {
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            if {$direction eq "in"} { dict set through [get_full_name $pin] 1 }
            continue
        }
        set owner [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $owner]} {
            dict set port_registers [dict get $clock_pins $owner] 1
        } else {
            dict set other_ends $owner [get_property [$pin instance] ref_name]
        }
    }
}

# {clock {corner {count mean worst pin}}} over the port registers, and the
# port registers that have no arrival at some corner
set port_figures {}
set unclocked {}
dict for {pin _} $port_registers {
    set found 0
    dict for {clock corners} $sinks {
        dict for {corner pins} $corners {
            if {![dict exists $pins $pin]} continue
            dict lappend port_times $clock,$corner [list $pin [dict get $pins $pin]]
            incr found
        }
    }
    if {$found < [llength $flow_corners]} { lappend unclocked $pin }
}

puts ""
puts "stage $stage, wires $wires, times in ps"
puts ""
puts [format "%-8s %-6s %7s %9s %9s %9s %7s %7s %9s %9s %11s" \
    clock corner sinks min max mean skew ports port_mean port_worst macros]
dict for {clock corners} $sinks {
    dict for {corner pins} $corners {
        lassign [statistics [dict values $pins]] count low high mean
        set port_count 0
        set port_mean 0.0
        set port_worst 0.0
        set worst_pin -
        if {[info exists port_times] && [dict exists $port_times $clock,$corner]} {
            set entries [dict get $port_times $clock,$corner]
            set port_count [llength $entries]
            set port_mean [lindex [statistics [lmap entry $entries { lindex $entry 1 }]] 3]
            foreach entry $entries {
                lassign $entry pin time
                if {abs($time - $port_mean) >= abs($port_worst)} {
                    set port_worst [expr {$time - $port_mean}]
                    set worst_pin $pin
                }
            }
        }
        dict set port_figures $clock $corner [list $port_count $port_mean $port_worst $worst_pin]
        set macro_text -
        if {[dict exists $macros $clock,$corner]} {
            lassign [statistics [dict get $macros $clock,$corner]] macro_count macro_low macro_high
            set macro_text [format "%.1f-%.1f" $macro_low $macro_high]
        }
        puts [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f %7d %9.1f %+9.1f %11s" \
            $clock $corner $count $low $high $mean [expr {$high - $low}] $port_count $port_mean $port_worst $macro_text]
    }
}
if {[dict size $other_ends]} {
    set kinds {}
    dict for {owner ref} $other_ends { dict incr kinds $ref }
    puts "ports also reach, not counted: [join [lmap {ref count} $kinds { list $count $ref }] {, }]"
}
if {[dict size $through]} {
    puts "outputs with a combinational path from a functional input: [join [lsort -dictionary [dict keys $through]] { }]"
}

# port registers furthest from their mean, at each corner
dict for {clock corners} $port_figures {
    dict for {corner figures} $corners {
        lassign $figures count mean
        if {!$count} continue
        set ranked [lmap entry [dict get $port_times $clock,$corner] {
            list [expr {abs([lindex $entry 1] - $mean)}] [expr {[lindex $entry 1] - $mean}] [lindex $entry 0]
        }]
        puts ""
        puts [format "%s at %s: %d port registers, mean %.1f ps, furthest from it" $clock $corner $count $mean]
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
            lassign $entry distance offset pin
            puts [format "  %+7.1f  %s" $offset $pin]
        }
    }
}

if {!$checking} { report_clock_skew -digits 1 }

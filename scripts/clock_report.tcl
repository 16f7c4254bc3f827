# Insertion delay and skew of the clock trees of a stage, at each corner
#
#   BUILD_DIR=build/ackagg CLOCK_STAGE=final openroad -exit -no_splash scripts/clock_report.tcl
#
# A register's arrival is the midpoint of its early and late clock latency,
# as the port budgets count it. Registers on port paths are listed by their
# distance from the mean, and macros, which are no sinks of the tree, apart.

set flow_corners {slow fast}
set repo [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(REPO_DIR)]} { set ::env(REPO_DIR) $repo }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
source $repo/flow/setup.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set def_file $build_dir/$stage/ackagg.def
if {![file exists $def_file]} {
    puts "clock report: no layout at $def_file"
    exit 1
}
read_def $def_file
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The finish stage leaves its extracted parasitics, earlier stages are
# estimated from the placement.
set spef_file $build_dir/$stage/ackagg.spef
if {[file exists $spef_file]} {
    read_spef $spef_file
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
report_worst_slack -max -digits 1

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
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set lib_cell [get_property $inst ref_name]
    set is_macro [string match fakeregfile* $lib_cell]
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

# registers on port paths
# scan_en reaches every scan cell and is left out.
set port_registers {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_name $port}] scan_en]
foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $path_end endpoint] instance]
    if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $path_end startpoint] instance]
    if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
}

puts "stage $stage, wires $wires, times in ps"
puts ""
puts [format "%-8s %-6s %7s %9s %9s %9s %7s %11s %9s" clock corner sinks min max mean skew port_worst macros]
dict for {clock corners} $sinks {
    dict for {corner pins} $corners {
        lassign [statistics [dict values $pins]] count low high mean
        set port_worst 0.0
        dict for {pin time} $pins {
            set owner [join [lrange [split $pin /] 0 end-1] /]
            if {![dict exists $port_registers $owner]} continue
            set port_worst [expr {max($port_worst, abs($time - $mean))}]
        }
        set macro_text -
        if {[dict exists $macros $clock,$corner]} {
            lassign [statistics [dict get $macros $clock,$corner]] macro_count macro_low macro_high
            set macro_text [format "%.1f-%.1f" $macro_low $macro_high]
        }
        puts [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %7.1f %11.1f %9s" \
            $clock $corner $count $low $high $mean [expr {$high - $low}] $port_worst $macro_text]
    }
}

# port registers furthest from the mean, at each corner
dict for {clock corners} $sinks {
    dict for {corner pins} $corners {
        set mean [lindex [statistics [dict values $pins]] 3]
        set ranked {}
        dict for {pin time} $pins {
            set owner [join [lrange [split $pin /] 0 end-1] /]
            if {[dict exists $port_registers $owner]} {
                lappend ranked [list [expr {$time - $mean}] $pin]
            }
        }
        puts ""
        puts "$clock at $corner: [llength $ranked] port registers, furthest from the mean $mean ps"
        foreach entry [lrange [lsort -real -decreasing -index 0 [lmap e $ranked {list [expr {abs([lindex $e 0])}] {*}$e}]] 0 9] {
            lassign $entry distance offset pin
            puts [format "  %+7.1f  %s" $offset $pin]
        }
    }
}

report_clock_skew -digits 1

# Port registers of a routed ackagg layout against the mean clock arrival of their clock

set repo [file dirname [file dirname [file normalize [info script]]]]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$repo/build/ackagg/final/ackagg.def"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $def_file].spef"}]
set port_skew_limit 30.0

foreach file [list $def_file $spef_file] {
    if {![file exists $file]} {
        puts "FAIL input: no $file"
        exit 1
    }
}

# measurement
# The clock report loads the layout with its extracted wires and finds the
# arrivals. Any error on the way counts as a failed check.
if {[catch {source $repo/scripts/clock_report.tcl} message]} {
    puts "FAIL port_skew: the measurement stopped: $message"
    exit 1
}

set failures 0
proc fail {rule text} {
    global failures
    puts "FAIL $rule: $text"
    incr failures
}

# parasitics
if {[llength $unannotated]} {
    fail parasitics "[llength $unannotated] drivers with loads have no parasitics in $spef_file, as [join [lrange $unannotated 0 4] {, }]"
}

# port registers
puts ""
if {![dict size $port_registers]} { fail port_skew "no port registers found" }
if {[llength $unclocked]} {
    fail port_skew "[llength $unclocked] port registers lack a propagated arrival at some corner, as [join [lrange $unclocked 0 4] {, }]"
}
foreach clock {clk axi_clk} {
    foreach corner $flow_corners {
        if {![dict exists $port_figures $clock $corner] || [lindex [dict get $port_figures $clock $corner] 0] == 0} {
            fail port_skew "$clock has no port registers at the $corner corner"
            continue
        }
        lassign [dict get $port_figures $clock $corner] count mean worst pin
        set text [format "%s at %s: %d port registers, mean %.1f ps, worst %+.1f ps at %s" $clock $corner $count $mean $worst $pin]
        if {abs($worst) > $port_skew_limit} {
            fail port_skew "$text, beyond [format %.0f $port_skew_limit] ps"
        } else {
            puts "pass port_skew: $text"
        }
    }
}

if {$failures} {
    puts "check_port_skew: $failures failed"
    exit 1
}
puts "check_port_skew: all passed"

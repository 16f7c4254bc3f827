# Hold buffers of a layout by the path they serve
#
# Runs in the router's shell with HOLD_DB and HOLD_TABLE set, as scripts/hold.mk
# calls it.
#
# Hold repair names its buffers hold<N>. From each one the trace runs forward
# through buffers (BUF*, HB*) to the pins that the chain ends on, and back
# through buffers to the pin or port that feeds it. A buffer takes the first
# of these classes that it fits:
#
#   scan           a chain end is an SI pin, a lockup latch's D or a scan_out port
#   register file  a chain end is a data, address or enable pin of a macro
#   input port     the chain is fed from a top-level input
#   rest           any other
#
# Buffers that fit more than one class are counted apart as overlaps.

proc fail {message} {
    puts "FAIL hold classes: $message"
    exit 1
}

foreach name {HOLD_DB HOLD_TABLE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set db_file $::env(HOLD_DB)
set table_file $::env(HOLD_TABLE)
if {![file readable $db_file]} { fail "no database at $db_file" }
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$db_file holds no design" }

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    return ""
}

# chain ends: {kind name} for every pin or port behind the buffer
proc chain_ends {inst} {
    set ends {}
    set queue [list [[output_term $inst] getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend ends [list port [$port getName]] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[is_buffer $load]} {
                lappend queue [[output_term $load] getNet]
            } else {
                lappend ends [list pin $term]
            }
        }
    }
    return $ends
}

# source: {port NAME}, {pin TERM} or {none}
proc chain_source {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net [[input_term $inst] getNet]
        if {$net eq "NULL"} { return [list none] }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return [list none] }
        if {![is_buffer [$driver getInst]]} { return [list pin $driver] }
        set inst [$driver getInst]
    }
    fail "buffer loop behind [$inst getName]"
}

proc clock_net {inst} {
    foreach pin {CLK clk} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { return [[$term getNet] getName] }
    }
    return ""
}

# hold buffers
set buffers {}
set masters {}
set delay_cells_elsewhere 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^hold\d+$} [$inst getName]]} {
        if {[string match HB* $master]} { incr delay_cells_elsewhere }
        continue
    }
    if {![is_buffer $inst] || [output_term $inst] eq "" || [input_term $inst] eq ""} {
        fail "[$inst getName] is a $master, not a buffer"
    }
    lappend buffers $inst
    dict incr masters $master
}
if {![llength $buffers]} { fail "no hold buffers (hold<N>) in $db_file" }

set classes {scan regfile input rest}
set labels {scan "scan shift" regfile "register file" input "input port" rest "rest"}
set counts [dict create scan 0 regfile 0 input 0 rest 0]
set overlaps {}
set rest_ends {}
set scan_hops [dict create same 0 other 0 port 0]
set input_ports {}

foreach inst $buffers {
    set ends [chain_ends $inst]
    set source [chain_source $inst]
    set fits {}
    set end_kinds {}
    foreach end $ends {
        lassign $end kind item
        if {$kind eq "port"} {
            if {[string match scan_out* $item]} { lappend fits scan }
            lappend end_kinds "output port"
            continue
        }
        set load [$item getInst]
        set pin [[$item getMTerm] getName]
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend fits scan
        } elseif {[string match scan_lockup* [$load getName]] && $pin eq "D"} {
            lappend fits scan
        } elseif {[$master isBlock] && [$item getSigType] ne "CLOCK"} {
            lappend fits regfile
        } elseif {[regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]]} {
            lappend end_kinds "register pin"
        } else {
            lappend end_kinds "logic input"
        }
    }
    if {[lindex $source 0] eq "port"} {
        lappend fits input
        dict set input_ports [lindex $source 1] 1
    }
    set fits [lmap candidate $classes { expr {$candidate in $fits ? $candidate : [continue]} }]
    set class rest
    foreach candidate $classes {
        if {$candidate in $fits} {
            set class $candidate
            break
        }
    }
    dict incr counts $class
    if {[llength $fits] > 1} { dict incr overlaps [join $fits +] }
    if {$class eq "rest"} {
        foreach kind [lsort -unique $end_kinds] { dict incr rest_ends $kind }
        if {![llength $end_kinds]} { dict incr rest_ends "no load" }
    }

    # Scan buffers by the clock nets of the cells on either side of the hop.
    if {$class eq "scan"} {
        if {[lindex $source 0] ne "pin"} {
            dict incr scan_hops port
        } else {
            set launch [clock_net [[lindex $source 1] getInst]]
            set captures {}
            foreach end $ends {
                lassign $end kind item
                if {$kind eq "pin" && [[$item getMTerm] getName] in {SI D}} {
                    lappend captures [clock_net [$item getInst]]
                }
            }
            dict incr scan_hops [expr {$launch ne "" && $captures eq [list $launch] ? "same" : "other"}]
        }
    }
}

# table
set total [llength $buffers]
set out [open $table_file w]
puts $out "# Generated by scripts/hold_classes.tcl from $db_file"
puts $out [format "%-16s %8s %7s" class buffers share]
foreach class $classes {
    set count [dict get $counts $class]
    puts $out [format "%-16s %8d %6.1f%%" [dict get $labels $class] $count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-16s %8d %6.1f%%" total $total 100.0]
puts $out ""
puts $out "scan buffers between cells on one clock net: [dict get $scan_hops same],\
    on different clock nets: [dict get $scan_hops other], behind a scan_in port: [dict get $scan_hops port]"
puts $out "input ports behind input-port buffers: [dict size $input_ports]"
foreach {kind count} $rest_ends { puts $out "rest ending at $kind: $count" }
foreach {kind count} $overlaps { puts $out "overlap $kind: $count" }
foreach {master count} [lsort -stride 2 $masters] { puts $out "master $master: $count" }
puts $out "delay cells not named hold<N>: $delay_cells_elsewhere"
close $out

set total_check [tcl::mathop::+ {*}[dict values $counts]]
if {$total_check != $total} { fail "classes add up to $total_check of $total buffers" }
puts "hold classes: $total buffers, [join [lmap class $classes { format "%s %d" $class [dict get $counts $class] }] {, }]"
puts "PASS hold classes: table in $table_file"

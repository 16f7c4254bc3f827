# Reads the hand-off views of ackagg back and holds them to the routed layout
#
#   VIEWS_DIR=build/ackagg/views CHECK_DEF=build/ackagg/final/ackagg.def \
#       openroad -exit -no_splash scripts/check_views.tcl
#
# CHECK_LEF, CHECK_SLOW_LIB and CHECK_FAST_LIB name other files in place of
# those in VIEWS_DIR. Every failed rule is printed, and the run exits with 1
# if any failed.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set repo [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set views_dir [setting VIEWS_DIR $repo/build/ackagg/views]
set def_file [setting CHECK_DEF $repo/build/ackagg/final/ackagg.def]
set lef_file [setting CHECK_LEF $views_dir/ackagg.lef]
set lib_files [dict create slow [setting CHECK_SLOW_LIB $views_dir/ackagg_slow.lib] \
    fast [setting CHECK_FAST_LIB $views_dir/ackagg_fast.lib]]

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
    if {$::failures} {
        puts "views: $::failures rules failed"
        exit 1
    }
    puts "views: every rule passed"
    exit 0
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

# arrival at an output port at one corner
proc clock_to_output {corner side port} {
    set path [find_timing_paths -scenes $corner -path_delay $side -to [get_ports $port]]
    if {$path eq ""} { return "" }
    get_property [lindex [get_property $path points] end] arrival
}

# A crash of the tool or of this script counts as a failed rule.
if {[catch {
    foreach file [concat $def_file $lef_file [dict values $lib_files]] {
        if {![file readable $file]} {
            fail input "no file at $file"
            finish
        }
    }

    # ports of the layout
    # Only the head of the DEF is read, up to the end of its PINS section.
    set die {}
    set ports {}
    set pins_declared -1
    set line ""
    set def [open $def_file]
    while {[gets $def line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} {
        } elseif {[regexp {^PINS (\d+) ;} $line -> pins_declared]} {
        } elseif {$line eq "END PINS"} {
            break
        } elseif {$pins_declared >= 0 && [regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
            set use SIGNAL
            regexp {\+ USE (\w+)} $rest -> use
            dict set ports $name $use
        }
    }
    close $def
    if {![llength $die] || ![info exists def_units] || $line ne "END PINS"} {
        fail input "$def_file has no DIEAREA, UNITS or complete PINS section"
        finish
    }
    if {[dict size $ports] != $pins_declared} {
        fail input "$def_file declares $pins_declared pins and lists [dict size $ports]"
        finish
    }
    set signal_ports [lsort [dict keys [dict filter $ports value SIGNAL]]]
    set die_width [expr {([lindex $die 2] - [lindex $die 0]) / double($def_units)}]
    set die_height [expr {([lindex $die 3] - [lindex $die 1]) / double($def_units)}]
    puts [format "layout: %d ports (%d signal), die %.3f x %.3f um" \
        [dict size $ports] [llength $signal_ports] $die_width $die_height]

    # abstract
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster ackagg]
    if {$master eq "NULL"} {
        fail lef "$lef_file has no macro ackagg"
        finish
    }

    begin
    set lef_units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $lef_units}]
    set height [expr {[$master getHeight] / $lef_units}]
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail lef-size [format "%.3f x %.3f um against the die's %.3f x %.3f" $width $height $die_width $die_height]
    }
    pass lef-size [format "%.3f x %.3f um, as the die" $width $height]

    begin
    set lef_pins {}
    set pin_layers {}
    foreach mterm [$master getMTerms] {
        lappend lef_pins [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set text [difference [dict keys $ports] $lef_pins]
    if {$text ne ""} {
        fail lef-pins "[llength $lef_pins] pins for [dict size $ports] ports, $text"
    }
    pass lef-pins "[llength $lef_pins] pins, one for each port of the layout"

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
            [expr {-$west / $lef_units}] [expr {-$south / $lef_units}] [expr {$east / $lef_units}] [expr {$north / $lef_units}]]
    }

    # timing models
    define_corners slow fast
    dict for {corner file} $lib_files {
        read_liberty -corner $corner $file
    }

    # Sample ports by clock. Inputs need a setup and a hold check against their
    # clock, outputs a clock-to-output arc.
    set samples {
        clk {
            in_valid[0] in_record[0] out_ready[0] pt_in_valid pt_in_flit[0] rst_n scan_in[0]
            in_ready[0] out_valid[0] out_ack[0] pt_out_valid pt_out_flit[0] scan_out[0]
        }
        axi_clk {
            s_axi_awvalid s_axi_awaddr[2] s_axi_wdata[0] s_axi_arvalid s_axi_rready axi_rst_n
            s_axi_awready s_axi_bvalid s_axi_rvalid s_axi_rdata[0]
        }
    }
    set sample_count [llength [concat {*}[dict values $samples]]]

    foreach corner {slow fast} {
        set library [file rootname [file tail [dict get $lib_files $corner]]]
        set cell ""
        foreach candidate [get_lib_cells -quiet */ackagg] {
            if {[get_name [$candidate liberty_library]] eq $library} { set cell $candidate }
        }
        if {$cell eq ""} {
            fail $corner-cell "no cell ackagg in library $library"
            continue
        }

        # Bus headers are left out, so that each bit stands for one port.
        begin
        set bits {}
        foreach port [get_lib_pins -quiet $library/ackagg/*] {
            if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} continue
            lappend bits [get_name $port]
        }
        set text [difference $signal_ports $bits]
        if {$text ne ""} {
            fail $corner-pins "[llength $bits] pins for [llength $signal_ports] signal ports, $text"
        }
        pass $corner-pins "[llength $bits] pins, one for each signal port"

        # {{pin related_pin role} count}
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            set to [$arc_set to]
            if {$from eq "NULL" || $to eq "NULL"} continue
            dict incr arcs [list [get_name $to] [get_name $from] [$arc_set role]]
        }

        begin
        foreach clock {clk axi_clk} {
            if {$clock ni $bits} {
                fail $corner-clocks "no pin $clock"
            } elseif {![dict exists $arcs [list $clock $clock period]] || ![dict exists $arcs [list $clock $clock width]]} {
                fail $corner-clocks "$clock has no period or pulse width check"
            }
        }
        pass $corner-clocks "clk and axi_clk with period and pulse width checks"

        begin
        dict for {clock names} $samples {
            foreach name $names {
                set port [lindex [get_lib_pins -quiet $library/ackagg/$name] 0]
                if {$port eq ""} {
                    fail $corner-arcs "no pin $name"
                    continue
                }
                set roles [expr {[get_property $port direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
                foreach role $roles {
                    if {![dict exists $arcs [list $name $clock $role]]} {
                        fail $corner-arcs "$name has no $role arc from $clock"
                    }
                }
            }
        }
        pass $corner-arcs "setup and hold or clock-to-output on $sample_count sample ports"
    }

    # clock-to-output by corner
    # One output of each clock is timed through an instance of the model. The
    # clocks are propagated, so that each corner takes the tree latency of its
    # own model; with ideal clocks the reader subtracts the first library's.
    set out [file tempfile top_file check_views_top.v]
    puts $out "module check_views_top (clk, axi_clk, core_sample, axi_sample);"
    puts $out "  input clk;"
    puts $out "  input axi_clk;"
    puts $out "  output core_sample;"
    puts $out "  output axi_sample;"
    puts $out "  ackagg u_block (.clk(clk), .axi_clk(axi_clk), .pt_out_valid(core_sample), .s_axi_rvalid(axi_sample));"
    puts $out "endmodule"
    close $out
    read_verilog $top_file
    file delete $top_file
    link_design check_views_top
    create_clock -name clk -period 941 [get_ports clk]
    create_clock -name axi_clk -period 1882 [get_ports axi_clk]
    set_propagated_clock [all_clocks]
    set_load 4 [get_ports {core_sample axi_sample}]
    set_output_delay 0 -clock clk [get_ports core_sample]
    set_output_delay 0 -clock axi_clk [get_ports axi_sample]

    foreach {port pin} {core_sample pt_out_valid axi_sample s_axi_rvalid} {
        begin
        set times {}
        foreach corner {slow fast} {
            foreach side {min max} {
                set time [clock_to_output $corner $side $port]
                if {$time eq ""} {
                    fail clock-to-output "no $side path from the clock to $pin at $corner"
                    set time 0
                }
                dict set times $corner $side $time
            }
            if {[dict get $times $corner min] > [dict get $times $corner max]} {
                fail clock-to-output "$pin at $corner has an early arrival after its late one"
            }
        }
        if {[dict get $times slow max] <= [dict get $times fast max] || [dict get $times slow min] <= [dict get $times fast min]} {
            fail clock-to-output "$pin is no slower at slow than at fast"
        }
        pass clock-to-output [format "%s %.1f to %.1f ps at slow, %.1f to %.1f ps at fast (4 fF)" $pin \
            [dict get $times slow min] [dict get $times slow max] [dict get $times fast min] [dict get $times fast max]]
    }
} message]} {
    fail run $message
}
finish

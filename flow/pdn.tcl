# ackagg power grid: M8 and M9 straps only, joined to the cell rails and the
# macros' M4 supply pins by via stacks

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M9 straps
# One set of straps a column pitch apart runs over every window macro and one
# over every state macro, so each macro has a VDD and a VSS strap across its
# M4 supply pins. The same sets serve the west and east logic.
set strap_inset 1.7
set window_left [expr {[column_centre 0] - $macro_channel / 2 - $macro_width}]
set state_left [expr {[column_centre 0] + $macro_channel / 2}]
foreach left [list $window_left $state_left] {
    set offset [expr {$left + $strap_inset - $m}]
    while {$offset > $column_pitch} { set offset [expr {$offset - $column_pitch}] }
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_pair_spacing \
        -pitch $column_pitch -offset $offset
}

# Rails reach M9 by stacks where the straps cross them, since M8 runs along the
# rails. The cut pitches keep V6 and V8 clear of the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078

# M8 straps
# They stand in a grid of their own: in the rails' grid the generator takes the
# rows between M8 straps for unconnected channels and stops.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $strap_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# macros
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.078

pdngen

# The generator builds the M8 grid apart, so some rail stacks pass through an
# M8 strap of the other net. Those stacks are removed whole, and the rails keep
# the stacks between M8 straps.
proc supply_straps {net layer} {
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDX] > 2000} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

proc box_layers {box} {
    if {![$box isVia]} { return [list [[$box getTechLayer] getName]] }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set block [ord::get_db_block]
foreach {name other} {VDD VSS VSS VDD} {
    set net [$block findNet $name]
    set straps [supply_straps [$block findNet $other] M8]
    set sites {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {"M8" ni [box_layers $box] || max([$box getDX], [$box getDY]) > 2000} continue
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    dict set sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
                    break
                }
            }
        }
    }
    set removed 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {max([$box getDX], [$box getDY]) > 2000} continue
            set layers [box_layers $box]
            if {[lindex $layers 0] in {M1 M2} && [llength $layers] == 1} continue
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[dict exists $sites $centre]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "power grid: $removed pieces of [dict size $sites] $name rail stacks under $other M8 straps removed"
}

# every shape of both nets joined
foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "power grid: $name is not connected" }
}

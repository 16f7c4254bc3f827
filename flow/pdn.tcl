# ackagg power grid: M9 straps joined to the cell rails and the macros' M4
# supply pins by via stacks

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

# Rails reach M9 by stacks where the straps cross them. The cut pitch keeps every cut layer of the stack clear of the kit's
# spacing rules, V8 included (0.04 um cuts 0.057 um apart). Each stack is kept
# to a few cuts across: one as wide as the strap fills M3 to M7 under the
# strap at every rail, and the router then lost a fifth of its vertical tracks
# in the dense west region.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

# One more pair stands at the west edge, whose dense arrival logic was 14 um
# from the first straps.
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_pair_spacing \
    -pitch $column_pitch -offset $edge_strap_offset -number_of_straps 1

# macros
# Their stacks are kept narrow too, since M7 allows no horizontal shape wider
# than 0.64 um and a stack as wide as the strap leaves a 1.6 um pad there.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

pdngen

# M8 over every rail
# Each rail gets an M8 strip of its own net above it, so that the mesh spreads
# current between the M9 straps without covering the other net's rails, whose
# stacks rise between the strips. A strip meets the straps and its rail only
# where the stacks under the straps pass through it, so no via runs along it.
# The grid builder would ask for vias from the rails to every strip, so the
# strips are drawn here.
set tech [$db getTech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set strip_half [expr {round($mesh_strip_width * $dbu / 2)}]
set strips 0
foreach name {VDD VSS} {
    set wire [lindex [[$block findNet $name] getSWires] 0]
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m2} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_create $wire $m8 [$box xMin] [expr {$y - $strip_half}] [$box xMax] [expr {$y + $strip_half}] STRIPE
        incr strips
    }
}
puts "power grid: $strips M8 strips over the rails"

# the macro band: wide M9, and M8 bars tied to it
source $flow_dir/pdn_band.tcl
source $flow_dir/pdn_bars.tcl

# every shape of both nets joined
foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "power grid: $name is not connected" }
}

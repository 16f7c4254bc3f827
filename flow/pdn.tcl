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

# No M8 straps
# M8 runs along the rails, so an M8 strap of one net shuts the rails of the
# other net beneath it off from M9. With straps 1.6 um wide every 6.5 um, an
# eighth of the rows lost one supply, and the static drop read 290%.

# macros
# Their stacks are kept narrow too, since M7 allows no horizontal shape wider
# than 0.64 um and a stack as wide as the strap leaves a 1.6 um pad there.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

pdngen

# every shape of both nets joined
foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "power grid: $name is not connected" }
}

# Bad input for the port skew check: the arrival register of in_valid[0] behind two hold buffers on its clock
#
#   SOURCE_DEF=build/ackagg/final/ackagg.def BAD_DEF=bad.def openroad -exit -no_splash tests/cases/check_port_skew_bad.tcl

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
if {![info exists ::env(REPO_DIR)]} { set ::env(REPO_DIR) $repo }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $repo/build/ackagg }
source $repo/flow/setup.tcl
read_def $::env(SOURCE_DEF)

# the register that in_valid[0] reaches first, by name
set registers {}
foreach pin [get_fanout -from [get_ports {in_valid[0]}] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[string match SDFH* [get_property $inst ref_name]]} { lappend registers [list [get_full_name $inst] $inst] }
}
if {![llength $registers]} { error "in_valid\[0\] reaches no scan register" }
lassign [lindex [lsort -dictionary -index 0 $registers] 0] register inst

# The two buffers add about 110 ps at the slow corner and 65 ps at the fast
# one, far past the 30 ps that the check allows. Their short nets have no
# parasitics in the final SPEF, which the check reports as well.
set box [[sta::sta_to_db_inst $inst] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
foreach step {1 2} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $register/CLK] \
        -buffer_name port_skew_bad -net_name port_skew_bad_clock -location $location
}
write_def $::env(BAD_DEF)
puts "$register: clock pin behind two HB4xp67 hold buffers"

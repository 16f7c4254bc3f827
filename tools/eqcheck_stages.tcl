# Synthesis as tools/synth.tcl runs it, keeping its inner stages as hints for eqcheck
# usage: gatesyn tools/eqcheck_stages.tcl OUT_DIR STAGES_DIR

# The stages do not change the netlist, so it still matches the flow's own.
set stages_dir [lindex $argv 1]
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]

# Timing summary of a stage after the clock tree, at each corner

# Setup and hold are judged in the functional view, with scan_en low as in
# sign-off, and the case is lifted again for the repairs that follow.
proc report_stage_timing {file} {
    set_case_analysis 0 [get_ports scan_en]
    set out [open $file w]
    puts $out [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    close $out
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        set row [list $corner]
        foreach side {max min} {
            lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        set out [open $file a]
        puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" {*}$row]
        close $out
    }
    report_design_area >> $file
    report_clock_skew -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
    foreach corner $::flow_corners {
        report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1 >> $file
    }
    unset_case_analysis [get_ports scan_en]
}

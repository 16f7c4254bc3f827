# Reports by unit (the top-level instance a cell belongs to)

proc report_cells_by_unit {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match TAPCELL* $name]} continue
        set unit [unit_of [$inst getName]]
        dict incr counts $unit,cells
        dict incr counts total,cells
        set kind ""
        if {[string match SDFH* $name] || [string match DFF* $name]} { set kind flops }
        if {[string match ICG* $name]} { set kind gates }
        if {[string match DLL* $name]} { set kind lockups }
        if {[$master isBlock]} { set kind macros }
        if {$kind ne ""} {
            dict incr counts $unit,$kind
            dict incr counts total,$kind
        }
        if {[string match *_SL $name]} {
            dict incr counts $unit,slvt
            dict incr counts total,slvt
        }
    }
    set units [lsort -dictionary -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
    set out [open $file w]
    puts $out [format "%-22s %8s %8s %6s %6s %7s" unit cells flops gates macros slvt%]
    foreach unit [concat [lsearch -all -inline -not $units total] total] {
        set row {}
        foreach kind {cells flops gates macros slvt} {
            lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
        }
        lassign $row cells flops gates macros slvt
        puts $out [format "%-22s %8d %8d %6d %6d %6.1f%%" $unit $cells $flops $gates $macros \
            [expr {100.0 * $slvt / max($cells, 1)}]]
    }
    close $out
}

# Worst setup path ending in each unit, with the path written out in full.
proc report_paths_by_unit {file {paths 20000}} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
        set end_pin [get_property $path_end endpoint]
        set owner [get_full_name [$end_pin instance]]
        set unit [expr {$owner eq "" ? "ports" : [unit_of $owner]}]
        if {[dict exists $worst $unit]} continue
        dict set worst $unit [list [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name $end_pin]]
    }
    set out [open $file w]
    puts $out [format "%-22s %10s  %s" unit slack_ps "from -> to"]
    foreach unit [lsort -dictionary [dict keys $worst]] {
        lassign [dict get $worst $unit] slack from to
        puts $out [format "%-22s %10.1f  %s -> %s" $unit $slack $from $to]
    }
    close $out
    foreach unit [lsort -dictionary [dict keys $worst]] {
        lassign [dict get $worst $unit] slack from to
        report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1 >> $file
    }
}

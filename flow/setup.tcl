# Libraries, layers and block settings for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/ackagg.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# timing corners
# Floorplan and placement time the slow corner alone. The clock tree and later
# stages set flow_corners to {slow fast} before sourcing this file, so that
# hold is repaired at the fast corner, where it is tightest. The register file
# has one view, which serves both corners.
set lib_dir $platform/lib/NLDM
proc read_corner_libraries {corner suffix} {
    global lib_dir
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {LVT SLVT} {
        foreach file [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${vt}_${suffix}_nldm_*.lib.gz] {
            read_liberty {*}$options $file
        }
        read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
    read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz
    read_liberty {*}$options $lib_dir/fakeregfile_128x64.lib
}

# A script that sets flow_corners to one corner, such as {fast}, gets that
# corner's libraries alone.
set corner_suffix {slow SS fast FF}
if {[info exists ::flow_corners] && [llength $::flow_corners] > 1} {
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        read_corner_libraries $corner [dict get $corner_suffix $corner]
    }
} elseif {[info exists ::flow_corners] && [llength $::flow_corners] == 1} {
    read_corner_libraries "" [dict get $corner_suffix [lindex $::flow_corners 0]]
} else {
    read_corner_libraries "" SS
}

# Cell choices, constraints, wire values and routing layers, once a design is
# loaded. The flow leaves scan_en free so that repair also sees the shift paths.
proc load_design_settings {} {
    global platform sdc_func

    # Repair keeps to LVT and SLVT cells that have a scan twin or no state. RVT
    # is read only for the clock gate of the RTL and the port drivers of the SDC.
    set_dont_use {
        *_ASAP7_75t_R
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*
    }

    set ::flow_scan_free 1
    read_sdc $sdc_func
    source $platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the grid's drop
    # analysis, and prices clock wires far above the M5 that the tree will use.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-M7 -clock M2-M7
    }
}

# Unit of an instance: the top-level instance it belongs to, as u_bank[3] for
# g_bank[3].u_bank. Cells that the flow adds at the top count as top.
proc unit_of {name} {
    set levels [split [string map {\\ ""} $name] .]
    set first [lindex $levels 0]
    if {[llength $levels] == 1} {
        return [expr {[string match scan_lockup* $first] ? "scan" : "top"}]
    }
    if {[regexp {^g_(bank|link)\[(\d+)\]$} $first -> kind index]} {
        return "[lindex $levels 1]\[$index\]"
    }
    return $first
}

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

# slow corner timing
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${vt}_SS_nldm_*.lib.gz] {
        read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib

# Repair keeps to LVT and SLVT cells that have a scan twin or no state. RVT is
# read only for the clock gate of the RTL and the port drivers of the SDC.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*
}

# Constraints, wire values and routing layers, once a design is loaded. The
# flow leaves scan_en free so that repair also sees the shift paths.
proc load_design_settings {} {
    global platform sdc_func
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

# ==========================================================================
# settings.tcl : libraries, corners and paths of the flow stages
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Square at the die's south-west corner, in um, that holds the chip's
# process monitor.
set keepout_size 200.0

set_thread_count 8

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# A script may set flow_corners first to load fewer.
if {![info exists flow_corners]} { set flow_corners {slow fast} }
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}

define_corners {*}$flow_corners
foreach corner $flow_corners {
    lassign [dict get $corner_files $corner] cell_lib sram_suffix
    read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/$master$sram_suffix.lib
    }
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

proc read_stage {name} {
    read_db $::build_dir/$name.odb
    source $::platform_dir/setRC.tcl
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb.tmp
    file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

# The flow times func with scan_en free, so that shift paths are repaired
# too. A report passes 0 to time exactly the sign-off mode.
proc read_constraints {{scan_free 1}} {
    set ::mlseg_scan_free $scan_free
    read_sdc constraints/mlseg_func.sdc
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

proc set_routing {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2-Metal5 0.05
}

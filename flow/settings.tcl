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

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# A script may set flow_corners first to load fewer.
if {![info exists flow_corners]} { set flow_corners {slow fast} }
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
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

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------

proc report_stage_timing {title} {
    puts "Timing after $title"
    puts [format "  %-6s %10s %10s %10s %10s" corner "WNS (ns)" "TNS (ns)" "hold WNS" "hold TNS"]
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        puts [format "  %-6s %10.3f %10.3f %10.3f %10.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Insertion delay is the mean arrival at the registers, as the port budgets
# count it, and skew the spread of those arrivals.
proc report_clock_figures {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    puts "Clock trees"
    puts [format "  %-8s %-6s %8s %15s %10s %10s %10s" clock corner registers "insertion (ns)" \
        "min (ns)" "max (ns)" "skew (ns)"]
    foreach clock {clk axi_clk} {
        foreach corner $::flow_corners {
            set times {}
            dict for {pin corners} [dict get $latencies $clock] {
                lappend times [sta::time_sta_ui [dict get $corners $corner]]
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "  %-8s %-6s %8d %15.3f %10.3f %10.3f %10.3f" $clock $corner [llength $times] \
                [mean_clock_arrival $clock $corner] $low $high [expr {$high - $low}]]
        }
    }
}

# Cells by kind, from instance and master names.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [$inst getName]
    if {[$master isBlock]}                                 { return macro }
    if {[string match spare_* $name]}                      { return spare }
    if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} { return filler }
    if {[string match sg13g2_antenna* $cell]}              { return antenna }
    if {[string match scan_lockup_* $name]}                { return lockup }
    if {[string match sg13g2_*df* $cell]}                  { return flip-flop }
    if {[string match sg13g2_*lgcp* $cell]}                { return clock-gate }
    if {[string match sg13g2_tie* $cell]}                  { return tie }
    if {[regexp {^(clkbuf|clkload|delaybuf|axi_clk_balance)} $name]} { return clock-buffer }
    if {[regexp {^hold(_pad_)?[0-9]} $name]}              { return hold-buffer }
    if {[regexp {^(input|output|scan_in_buffer|scan_out_buffer)[0-9_]} $name]} { return port-buffer }
    if {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} { return repair-buffer }
    if {[string match sg13g2_inv* $cell]}                  { return inverter }
    return logic
}

proc report_cell_kinds {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set counts {}
    set areas  {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $inst]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[dict exists $areas $kind]} { set area [expr {$area + [dict get $areas $kind]}] }
        dict incr counts $kind
        dict set areas $kind $area
    }
    puts "Cells by kind"
    puts [format "  %-14s %8s %12s" kind count "area (um2)"]
    foreach kind {logic inverter flip-flop lockup clock-gate tie port-buffer repair-buffer \
                  hold-buffer clock-buffer antenna spare filler macro} {
        if {![dict exists $counts $kind]} continue
        puts [format "  %-14s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
}

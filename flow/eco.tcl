# ==========================================================================
# eco.tcl : repair of the last violations on the routed design
# ==========================================================================

source flow/settings.tcl
read_stage detailed_route
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
set spef $build_dir/detailed_route.spef

# --------------------------------------------------------------------------
# Violations
# --------------------------------------------------------------------------

# Placement estimates come first, so that the nets that repair changes or
# adds are estimated from their pins rather than from wire-load models. The
# extracted parasitics then replace them on every routed net.
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::flow_corners { read_spef -corner $corner $::spef }
}

# Fanout counts the loads that switch, so antenna diodes stay out of it,
# as in the sign-off's electrical check.
proc fanout_violations {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] &&
                ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
        }
        if {$loads > 8} { incr count }
    }
    return $count
}

proc count_violations {} {
    set setup 0
    set hold  0
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0} { incr setup }
        if {[sta::worst_slack_scene $scene min] < 0} { incr hold }
    }
    sta::with_output_to_variable checks {
        report_check_types -max_slew -max_capacitance -violators
    }
    set electrical [regexp -all {\(VIOLATED\)} $checks]
    set fanout   [fanout_violations]
    set antennas [check_antennas]
    puts "Violations: setup at $setup corner(s), hold at $hold corner(s),\
        $electrical slew or capacitance, $fanout fanout, $antennas antenna net(s)"
    return [expr {$setup + $hold + $electrical + $fanout + $antennas}]
}

read_parasitics
report_stage_timing "detailed route"

# Repair runs even when the flow's own limits are met, because its margins
# stand for the sign-off's heavier slow-corner capacitance.
count_violations

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Cells that exist now keep their places, so only new and resized cells move
# and only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Sign-off reads the slow corner with 12% more capacitance than the flow's
# extraction, which put 0.49 ns of slew here against 0.61 ns there (r05), so
# the margins cover that difference.
set slew_margin  30
set cap_margin   20
set setup_margin 0.02
set hold_margin  0.03

# Antenna diodes count as loads against the fanout limit of 8, though they
# switch nothing. A net over the limit by its diodes alone is held, since
# buffering it only cuts a routed net apart for no gain, unless its load is
# near the 300 fF limit of a small driver (r06 left one at 308 fF held).
set held_cap_limit 200e-15
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads  0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr diodes } else { incr loads }
    }
    if {$diodes && $loads <= 8 && $loads + $diodes > 8} {
        set load_cap [[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max]
        if {$load_cap > $held_cap_limit} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "Nets over the fanout limit by their diodes alone: [llength $held_nets]"

# The global router sees Metal5 over the turned line buffers closed
# (flow/global_route.tcl), so incremental routing must accept overflow there
# or it stops (GRT-0232).
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Hold cells drive their loads with slow edges, and an SRAM data pin behind
# one saw 0.85 ns of slew (r06), so slew and load are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Loads near the limit
# The repair above judges changed nets by estimates, which read less than the
# routed load, and sign-off adds 12% to the extracted capacitance at the slow
# corner, so a routed net can pass here and fail there (r06: 308 fF against
# 300 fF). A driver whose load, so scaled, passes 95% of its limit gets a
# strong buffer that takes the whole net.
proc output_cap_limits {liberty} {
    set limits  {}
    set default 0.3
    set cell ""
    set pin  ""
    set file [open $liberty]
    while {[gets $file line] >= 0} {
        if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { set default $value }
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} { set pin "" }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin [expr {$value * 1e-12}]
        }
    }
    close $file
    return [list [expr {$default * 1e-12}] $limits]
}

set signoff_cap_scale 1.12
set cap_fill          0.95
set load_buffer       sg13g2_buf_8
lassign [output_cap_limits $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] default_cap_limit cap_limits

proc buffer_heavy_nets {} {
    set heavy_nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set key   [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
        set limit [expr {[dict exists $::cap_limits $key] ? [dict get $::cap_limits $key] : $::default_cap_limit}]
        set load  [[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max]
        if {$load * $::signoff_cap_scale > $::cap_fill * $limit} {
            lappend heavy_nets [list $net $driver $load $limit]
        }
    }
    foreach entry $heavy_nets {
        lassign $entry net driver load limit
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::load_buffer \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name eco_load_ -net_name eco_load_net_
        puts [format "  %-40s %6.1f fF against %6.1f fF" [$net getName] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    }
    puts "Heavy nets buffered: [llength $heavy_nets]"
    return [llength $heavy_nets]
}

buffer_heavy_nets

# A resized cell keeps its lock, and a wider one then overlaps a neighbour
# that the detailed placer may not move either (DPL-0033 on a 3-thread
# run), so resized cells are freed to move like new ones.
proc release_resized {before} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
    }
}

release_resized $before
detailed_placement
check_placement -verbose
foreach net $held_nets { $net setDoNotTouch 0 }

# Nets of new, moved or resized cells lose their wires and are routed
# again. Returns the number of such nets.
proc route_changes {before} {
    set touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Nets to route again: [dict size $touched]"
    if {![dict size $touched]} { return 0 }

    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/congestion_eco.rpt
    set_routing
    set route_arguments [list -output_drc $::report_dir/eco_drc.rpt -verbose 1]
    detailed_route {*}$route_arguments

    set antenna_rounds 3
    for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_route {*}$route_arguments
    }
    check_antennas -report_file $::report_dir/eco_antennas.rpt
    if {![design_is_routed]} { error "unrouted nets remain" }
    return [dict size $touched]
}

proc lock_cells {} {
    set before {}
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    return $before
}

# Extraction in this session would drop the router's patches from the
# database, and r12 then lost 29,000 minimum-area shapes, so a saved copy is
# extracted in a session of its own.
proc extract_and_read {} {
    set copy $::build_dir/eco_extract.odb
    write_db $copy
    exec env EXTRACT_DB=$copy EXTRACT_SPEF=$::build_dir/eco.spef FLOW_BUILD=$::build_dir \
        FLOW_THREADS=[expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}] \
        openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}] \
        -no_splash -exit flow/extract.tcl > $::build_dir/logs/eco_extract.log 2>@1
    file delete $copy
    foreach corner $::flow_corners { read_spef -corner $corner $::build_dir/eco.spef }
}

set changed [route_changes $before]

# --------------------------------------------------------------------------
# Loads after routing
# --------------------------------------------------------------------------

# Buffers that repair added carry estimated loads until they are routed, and
# one such net came out at 371 fF (r08), so the routed loads are read again
# and the heavy ones buffered, for up to two rounds.
set load_rounds 2
for {set round 1} {$round <= $load_rounds && $changed} {incr round} {
    extract_and_read
    set before [lock_cells]
    global_route -start_incremental -allow_congestion
    if {![buffer_heavy_nets]} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
        }
        # Every call names its report: the router keeps the previous name by
        # pointer, and a call without one wrote files named after freed
        # memory into the working folder (r12).
        global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/congestion_eco.rpt
        break
    }
    release_resized $before
    detailed_placement
    check_placement -verbose
    set changed [route_changes $before]
}

report_cell_kinds
write_stage eco

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

extract_and_read
report_stage_timing "ECO"
count_violations

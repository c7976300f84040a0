# ==========================================================================
# eco.tcl : repair of the last violations on the routed design
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl
source flow/acceptance.tcl
read_stage detailed_route

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
set antenna_report $report_dir/eco_antennas.rpt

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Sign-off times the slow corner with 12% more capacitance than the nominal
# extraction and the fast corner with 12% less. The routed base met setup by
# 0.264 ns at nominal but missed it by 0.295 ns at sign-off (r13), and repair
# judged at nominal never saw that path, so the stage reads the corner files
# of flow/extract.tcl throughout.
proc extract_and_read {db spef} {
    set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef FLOW_BUILD=$::build_dir FLOW_THREADS=$threads \
        openroad -threads $threads -no_splash -exit flow/extract.tcl > $::build_dir/logs/eco_extract.log 2>@1
    foreach corner $::flow_corners { read_spef -corner $corner [file rootname $spef]_$corner.spef }
}

# Extraction in this session would drop the router's patches from the
# database, and r12 then lost 29,000 minimum-area shapes, so a saved copy is
# extracted in a session of its own.
proc extract_routed {} {
    set copy $::build_dir/eco_extract.odb
    write_db $copy
    extract_and_read $copy $::build_dir/eco.spef
    file delete $copy
}

# Placement estimates come first, so that the nets that repair changes or
# adds are estimated from their pins rather than from wire-load models. The
# extracted parasitics then replace them on every routed net.
estimate_parasitics -placement
extract_and_read $build_dir/detailed_route.odb $build_dir/eco_base.spef

# Constraints
# The port budgets take their reference register from the clock arrivals
# when the constraints are read. Read before the SPEF, they chose a register
# 39 ps early on the routed tree, and lbl_ready read +0.129 ns against
# +0.089 ns at sign-off. The SPEF is read again because a load set after the
# first read is timed wrongly until then.
set ::clock_tree_built 1
read_constraints
foreach corner $flow_corners { read_spef -corner $corner $build_dir/eco_base_$corner.spef }
report_stage_timing "detailed route, sign-off corners"

# --------------------------------------------------------------------------
# Violations
# --------------------------------------------------------------------------

count_violations
set base_figures [figures]

# --------------------------------------------------------------------------
# Limits and margins
# --------------------------------------------------------------------------

# The parasitics carry the sign-off corners, so the margins cover only what
# routing adds to the nets that repair changes. Hold repair aims 10 ps above
# the margin that the stage must end with (hold_required), because routing
# the hold cells takes some of it back.
set slew_margin  10
set cap_margin   10
set setup_margin 0.05
set hold_margin  0.06

# Cell limits
proc liberty_limits {liberty} {
    set limits     {}
    set cap        0.3
    set transition 2.5
    set cell ""
    set pin  ""
    set file [open $liberty]
    while {[gets $file line] >= 0} {
        if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { set cap $value }
        if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} { set transition $value }
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} { set pin "" }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin [expr {$value * 1e-12}]
        }
    }
    close $file
    return [list [expr {$cap * 1e-12}] $limits $transition]
}

lassign [liberty_limits $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    default_cap_limit cap_limits max_transition

# Macro limits
# Each macro pin is held to the tightest slew and load limits in its Liberty.
set macro_slew_limits {}
set macro_cap_limits  {}
foreach master $sram_masters {
    set file [open $sram_dir/lib/$master[lindex [dict get $corner_files slow] 1].lib]
    set text [read $file]
    close $file
    set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text]
    dict set macro_slew_limits $master [tcl::mathfunc::min {*}[lmap {match value} $values { set value }]]
    set values [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.]+)} $text]
    dict set macro_cap_limits $master [expr {[tcl::mathfunc::min {*}[lmap {match value} $values { set value }]] * 1e-12}]
}

proc cap_limit {driver} {
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} { return [dict get $::macro_cap_limits [$master getName]] }
    set key [$master getName]/[[$driver getMTerm] getName]
    expr {[dict exists $::cap_limits $key] ? [dict get $::cap_limits $key] : $::default_cap_limit}
}

proc slow_load {net} {
    [sta::find_net [$net getName]] capacitance [sta::find_scene slow] max
}

# Worst slew and load of a net, each as a fraction of its limit
proc electrical_fill {net driver} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set limit $::max_transition
        if {[$master isBlock] && [$iterm isInputSignal]} { set limit [dict get $::macro_slew_limits [$master getName]] }
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max] / $limit)}]
    }
    list $slew [expr {[slow_load $net] / [cap_limit $driver]}]
}

# Slew or load within the margins of its limit
proc near_limits {net driver} {
    lassign [electrical_fill $net $driver] slew load
    expr {$slew > 1 - $::slew_margin / 100.0 || $load > 1 - $::cap_margin / 100.0}
}

# SRAM outputs count, since the final revision put three statistics outputs
# at 69 to 74 fF against their 64 fF limit (r13).
proc cell_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return "" }
        return $iterm
    }
    return ""
}

# Diode nets
# Antenna diodes count as loads against the fanout limit of 8 in repair,
# though they switch nothing and sign-off leaves them out. Repair then cuts
# such a net apart and routes the pieces again, and in r13 two pieces came
# back on Metal5 beside a stage-5 read path (5 fF, 0.04 ns) and beside the
# statistics address net, which then failed slew (16 fF). A net over the
# limit by its diodes alone is held unless its slew or load is near its
# limit.
proc hold_diode_nets {} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set loads  0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr diodes } else { incr loads }
        }
        if {!$diodes || $loads > 8 || $loads + $diodes <= 8} continue
        set driver [cell_driver $net]
        if {$driver eq "" || [near_limits $net $driver]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "Nets over the fanout limit by their diodes alone, held: [llength $held]"
    return $held
}

proc release_nets {nets} {
    foreach net $nets { $net setDoNotTouch 0 }
}

# Weak drivers
# Repair judges slew and load on estimated wires, which read short on a net
# that the router took the long way. The statistics address net has 700 um
# of wire between pins 376 um apart, and repair left it at 2.36 ns
# against 2.51 ns even with a 30% slew margin. A driver whose net is within
# the margins of its slew or load limit gets a strong buffer that takes the
# whole net.
set load_buffer sg13g2_buf_8

proc buffer_weak_drivers {} {
    set weak {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver [cell_driver $net]
        if {$driver ne "" && [near_limits $net $driver]} { lappend weak [list $net $driver] }
    }
    foreach entry $weak {
        lassign $entry net driver
        lassign [electrical_fill $net $driver] slew load
        lassign [$driver getAvgXY] found x y
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::load_buffer \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name eco_load_ -net_name eco_load_net_
        puts [format "  %-40s slew %3.0f%%, load %3.0f%% of limit" [$net getName] [expr {$slew * 100}] [expr {$load * 100}]]
    }
    puts "Weak drivers buffered: [llength $weak]"
    return [llength $weak]
}

# Hold pads
# Repair judges a net that it has touched on estimated wires, and on r18's
# final revision it took a line-buffer input from +0.047 ns to +0.061 ns
# that way without keeping a cell, round after round. Endpoints below the
# required margin on extracted parasitics, with their setup slack in ns, are
# listed before repair, and each that repair left without a new cell in
# front of it gets a delay cell at its pin.
set pad_cell        sg13g2_dlygate4sd1_1
set pad_setup_slack 1.0

proc short_hold_endpoints {} {
    set names {}
    foreach end [find_timing_paths -path_delay min -slack_max $::hold_required \
                     -group_path_count 10000 -endpoint_path_count 1] {
        lappend names [get_full_name [$end pin]]
    }
    set endpoints {}
    foreach name [lsort -unique $names] {
        dict set endpoints $name [get_property [get_pins $name] slack_max]
    }
    return $endpoints
}

proc pad_hold_endpoints {endpoints before} {
    set count 0
    dict for {name setup} $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm  [sta::sta_to_db_pin $pin]
        set net    [$iterm getNet]
        set driver [cell_driver $net]
        if {$driver ne "" && ![dict exists $before [[$driver getInst] getName]]} continue
        if {$setup < $::pad_setup_slack} {
            puts [format "  %-50s not padded, setup slack %.3f ns" $name $setup]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -load_pins $pin -buffer_cell $::pad_cell \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name hold_pad_ -net_name hold_pad_net_
        incr count
    }
    puts "Hold endpoints padded: $count of [dict size $endpoints]"
}

# --------------------------------------------------------------------------
# Placement and routing of changes
# --------------------------------------------------------------------------

# Cells that exist now keep their places, so only new and resized cells move
# and only their nets are routed again.
proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    list [$inst getLocation] [[$inst getMaster] getName] $nets
}

proc lock_cells {} {
    set before {}
    set ::status_before [placement_status]
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    return $before
}

# Every cell takes back the status that it had before the lock, so the clock
# tree and other fixed cells stay fixed. A resized cell stays free like a new
# one (release_resized).
proc unlock_cells {before} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::status_before $name]} continue
        if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus [dict get $::status_before $name]
    }
}

# Cells that are new, moved, resized, connected to other nets or removed,
# each with the nets whose wires it changes: all of its nets, or for a cell
# that only changed connections, the nets that it left or joined
proc changed_cells {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {![dict exists $before $name]} {
            dict set changed $name [lindex $state 2]
            continue
        }
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[lrange $old 0 1] ne [lrange $state 0 1]} {
            dict set changed $name [concat [lindex $old 2] [lindex $state 2]]
            continue
        }
        set nets {}
        foreach old_net [lindex $old 2] new_net [lindex $state 2] {
            if {$old_net ne $new_net} { lappend nets $old_net $new_net }
        }
        dict set changed $name $nets
    }
    dict for {name state} $before {
        if {[$::block findInst $name] eq "NULL"} { dict set changed $name [lindex $state 2] }
    }
    return $changed
}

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

# Signal nets of two pins or more without a wire, other than the given ones
proc unrouted_nets {expected} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL" || [dict exists $expected [$net getName]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

# Nets of changed cells lose their wires and are routed again, and so is
# any other net left without a wire. Hold repair that keeps no cell can
# still leave the nets it tried without their wires once incremental global
# routing ends (two cascade_word nets in r18's final revision), and
# extraction then read them as bare pins, hold -0.130 ns at the slow corner.
# Returns the number of nets routed again.
proc route_changes {before} {
    set touched {}
    dict for {name nets} [changed_cells $before] {
        foreach net_name $nets {
            if {$net_name eq ""} continue
            set net [$::block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net_name $net }
        }
    }
    unlock_cells $before
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Nets to route again: [dict size $touched]"

    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/congestion_eco.rpt
    set unrouted [unrouted_nets $touched]
    if {[llength $unrouted]} {
        puts "Nets without a wire that no changed cell explains: [llength $unrouted]"
        foreach net [lrange $unrouted 0 19] { puts "  [$net getName]" }
    }
    if {![dict size $touched] && ![llength $unrouted]} { return 0 }

    set_routing
    set route_arguments [list -output_drc $::report_dir/eco_drc.rpt -verbose 1]
    detailed_route {*}$route_arguments

    close_antennas 3 $route_arguments $::antenna_report
    if {![design_is_routed]} { error "unrouted nets remain" }
    return [expr {max([dict size $touched], 1)}]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Repair runs even when the limits are met, because its margins cover what
# routing adds.
set before [lock_cells]
set held   [hold_diode_nets]

# The global router sees Metal5 over the turned line buffers closed
# (flow/global_route.tcl), so incremental routing must accept overflow there
# or it stops (GRT-0232). Every call names its report, the start of a round
# too: the router keeps the previous name by pointer, and a call without one
# wrote files named after freed memory into the working folder (r12).
global_route -start_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_start.rpt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Setup is repaired by sizing and pin swaps first. A buffer cuts a routed
# net in two, and the incremental router sends the new pieces round the
# closed Metal5 over the turned line buffers (r13: a hold buffer's net grew
# from 835 um to 1,886 um of guides). Buffers come in only if sizing leaves
# a miss.
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
if {[worst_setup] < 0} {
    repair_timing -setup -setup_margin $setup_margin -verbose
}

# Strong buffers on weak drivers speed up their loads, so they come before
# hold repair. In r16 one came after it and took 21 ps of hold margin from
# a stage-to-stage path.
buffer_weak_drivers
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Hold cells drive their loads with slow edges, and an SRAM data pin behind
# one saw 0.85 ns of slew (r06), so slew and load are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Placement and routing
# A cell that repair put in front of a macro pin takes the pin away from
# its diode, so each such pin gets a diode again.
set macro_diodes [insert_macro_diodes]
release_resized $before
detailed_placement
check_placement -verbose
check_macro_diodes $macro_diodes
release_nets $held
set changed [route_changes $before]

# --------------------------------------------------------------------------
# Rounds on routed parasitics
# --------------------------------------------------------------------------

# Nets that repair changed carry estimates until they are routed, and one
# came out at 371 fF (r08), so each round checks the routed design again,
# for up to four rounds.
set rounds 4
for {set round 1} {$round <= $rounds && $changed} {incr round} {
    extract_routed
    report_stage_timing "ECO round $round"
    set before [lock_cells]
    global_route -start_incremental -allow_congestion -congestion_report_file $::report_dir/congestion_eco_start.rpt

    # Slew and load
    buffer_weak_drivers
    if {[electrical_violations]} {
        set held [hold_diode_nets]
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
        release_nets $held
    }

    # Setup by sizing
    if {[worst_setup] < 0} {
        repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
    }

    # Hold on routed parasitics. A stage 3 line-buffer input that the first
    # repair had estimated at +0.03 ns came back from routing at -0.098 ns
    # at the slow corner (r15).
    if {[sta::time_sta_ui [worst_hold]] < $hold_required} {
        set short [short_hold_endpoints]
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
        pad_hold_endpoints $short $before
    }

    set macro_diodes [insert_macro_diodes]
    if {[dict size [changed_cells $before]]} {
        release_resized $before
        detailed_placement
        check_placement -verbose
        check_macro_diodes $macro_diodes
    }
    set changed [route_changes $before]
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

extract_routed
report_stage_timing "ECO"
count_violations

# The stage ends clean or stops (flow/acceptance.tcl).
set final_figures [figures]
puts [format "  %-12s %12s %12s" figure "routed base" ECO]
dict for {figure base} $base_figures {
    set final [dict get $final_figures $figure]
    if {[string match "setup *" $figure] || [string match "hold *" $figure]} {
        puts [format "  %-12s %12.3f %12.3f" $figure [sta::time_sta_ui $base] [sta::time_sta_ui $final]]
    } else {
        puts [format "  %-12s %12d %12d" $figure $base $final]
    }
}
set base_misses  [misses $base_figures]
set final_misses [misses $final_figures]
puts "Figures missed: routed base [llength $base_misses], ECO [llength $final_misses]"
if {[llength $final_misses]} {
    error "the ECO result misses [join $final_misses {, }] (hold required $hold_required ns)"
}

report_cell_kinds
write_stage eco

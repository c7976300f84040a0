# ==========================================================================
# report_loop.tcl : decision-loop slack of each stage, slow corner
# ==========================================================================

# Usage: FLOW_BUILD=build/final LOOP_STAGE=final openroad -exit scripts/report_loop.tcl
# LOOP_MIN_SLACK (ns, default 0) is the limit, and LOOP_REGISTERS may name
# the loop registers as odb name patterns.

set flow_corners slow
source flow/settings.tcl

set stage     $::env(LOOP_STAGE)
set min_slack [expr {[info exists ::env(LOOP_MIN_SLACK)] ? $::env(LOOP_MIN_SLACK) : 0.0}]
set patterns  [expr {[info exists ::env(LOOP_REGISTERS)] ? $::env(LOOP_REGISTERS) :
                     {*u_stage.plane_left* *u_stage.run_left*}}]

read_stage $stage
if {$stage in {cts global_route detailed_route eco final}} { set ::clock_tree_built 1 }
read_constraints 0
set_routing

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Detailed route and the ECO stage leave their extraction beside the
# database. The final stage adds only filler cells to that of FINAL_SOURCE.
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "eco"}]
set extractions [list detailed_route detailed_route.spef eco eco.spef final $final_source.spef]
if {[dict exists $extractions $stage]} {
    set spef [dict get $extractions $stage]
    read_spef $build_dir/$spef
    set wires "extracted ($spef)"
} elseif {$stage in {global_place stitch place cts global_route}} {
    estimate_parasitics -placement
    set wires "estimated from placement"
} else {
    set wires "none"
}

# --------------------------------------------------------------------------
# Loop registers
# --------------------------------------------------------------------------

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern $patterns {
        if {![string match $pattern $name]} continue
        if {![regexp {g_stage\\?\[(\d+)\\?\]} $name -> index]} { error "$name has no stage index" }
        dict lappend registers $index $name
        break
    }
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

puts "Decision loop, slow corner, $build_dir/$stage.odb, wires $wires"
puts [format "  %-6s %10s %11s  %s" stage registers "slack (ns)" "worst path"]

set failures 0
set worst ""
foreach index [lsort -integer [dict keys $registers]] {
    set names [dict get $registers $index]
    set cells [lmap name $names { sta::find_instance $name }]
    set ends  [lmap name $names { sta::find_pin $name/D }]
    set paths [find_timing_paths -from $cells -to $ends -path_delay max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "  %-6d %10d %11s  no timed path" [expr {$index + 1}] [llength $names] --]
        incr failures
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "  %-6d %10d %11.3f  %s -> %s" [expr {$index + 1}] [llength $names] $slack $start $end]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
}

if {![dict size $registers]} {
    puts "No loop register matches {$patterns}"
    incr failures
} elseif {$worst ne "" && $worst < $min_slack} {
    incr failures
}

set shown [expr {$worst eq "" ? "--" : [format "%.3f ns" $worst]}]
puts [format "Worst loop slack %s, limit %.3f ns: %s" $shown $min_slack [expr {$failures ? "FAIL" : "pass"}]]

if {$worst ne ""} {
    report_checks -from [lindex $worst_ends 0] -to [lindex $worst_ends 1] \
        -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}

exit [expr {$failures ? 1 : 0}]

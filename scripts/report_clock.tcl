# ==========================================================================
# report_clock.tcl : clock insertion delay, skew and hold cells
# ==========================================================================

# Usage: CLOCK_CORNER=slow|fast openroad -exit scripts/report_clock.tcl

if {![info exists ::env(CLOCK_CORNER)]} { error "CLOCK_CORNER is not set" }
set corner       $::env(CLOCK_CORNER)
set flow_corners [list $corner]
source flow/settings.tcl

set spef_file   $build_dir/handoff/mlseg_$corner.spef
set report_dir  $build_dir/reports
set report_file $report_dir/clock_$corner.txt
foreach file [list $build_dir/final.odb $spef_file] {
    if {![file exists $file]} { error "$file not found" }
}

# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------

read_stage final
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints 0
read_spef $spef_file

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

# Arrivals are sign-off's latencies, midway between the early and late
# arrival of each sink's active edge. Clock gates are no sinks.
set latencies [::clock_arrival::latencies]

proc summary {times} {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock trees at the $corner corner, func mode ([file tail $spef_file])" ""
lappend lines [format "%-8s %-10s %6s %10s %10s %10s %10s" clock sinks count \
    "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]

set register_means {}
foreach clock {clk axi_clk} {
    if {[sta::find_clock $clock] eq "NULL"} { error "clock $clock is not defined" }
    if {![dict exists $latencies $clock]} { error "clock $clock reaches no register" }

    set registers {}
    set macros    {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macros $time
        } else {
            lappend registers $time
        }
    }
    if {![llength $registers]} { error "clock $clock reaches no register" }

    set figures [summary $registers]
    dict set register_means $clock [lindex $figures 2]
    lappend lines [format "%-8s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $clock registers {*}$figures]
    if {[llength $macros]} {
        lappend lines [format "%-8s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $clock SRAM {*}[summary $macros]]
    } else {
        lappend lines [format "%-8s %-10s %6d %10s %10s %10s %10s" $clock SRAM 0 - - - -]
    }
}

lappend lines "" [format "Mean arrival at registers, clk less axi_clk: %.3f ns" \
    [expr {[dict get $register_means clk] - [dict get $register_means axi_clk]}]]

# --------------------------------------------------------------------------
# Hold cells
# --------------------------------------------------------------------------

# Hold repair in the CTS, global-route and ECO stages names its buffers
# hold<N>, which cell_kind reports as hold-buffer.
set hold_counts {}
set hold_areas  {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "hold-buffer"} continue
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict incr hold_counts [$master getName]
    dict set hold_areas [$master getName] \
        [expr {[dict exists $hold_areas [$master getName]] ? [dict get $hold_areas [$master getName]] + $area : $area}]
}

lappend lines "" [format "%-24s %6s %12s" "hold cells" count "area (um2)"]
set total_count 0
set total_area  0.0
foreach master [lsort [dict keys $hold_counts]] {
    lappend lines [format "%-24s %6d %12.1f" $master [dict get $hold_counts $master] [dict get $hold_areas $master]]
    incr total_count [dict get $hold_counts $master]
    set total_area [expr {$total_area + [dict get $hold_areas $master]}]
}
lappend lines [format "%-24s %6d %12.1f" total $total_count $total_area]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

file mkdir $report_dir
set file [open $report_file.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $report_file.tmp $report_file

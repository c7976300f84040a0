# ==========================================================================
# report.tcl : placed timing at the slow corner in func
# ==========================================================================

set flow_corners slow
source flow/settings.tcl
read_stage place
read_constraints 0
set_routing
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/place_timing.rpt

# --------------------------------------------------------------------------
# Cells by kind
# --------------------------------------------------------------------------

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]}                      { return macro }
    if {[string match sg13g2_*df* $name]}       { return flip-flop }
    if {[string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name]} { return latch }
    if {[string match sg13g2_tie* $name]}       { return tie }
    if {[string match sg13g2_*lgcp* $name]}     { return clock-gate }
    if {[string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name]} { return buffer }
    if {[string match sg13g2_inv* $name]}       { return inverter }
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} { return filler }
    return logic
}

set counts {}
set areas  {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}

set out [open $report w]
puts $out "Cells by kind"
puts $out [format "  %-12s %8s %14s" kind count "area (um2)"]
set total_cells 0
set total_area  0.0
foreach kind {logic inverter buffer flip-flop latch clock-gate tie macro} {
    if {![dict exists $counts $kind]} continue
    puts $out [format "  %-12s %8d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    if {$kind ne "macro"} {
        incr total_cells [dict get $counts $kind]
        set total_area [expr {$total_area + [dict get $areas $kind]}]
    }
}
puts $out [format "  %-12s %8d %14.1f" "cells" $total_cells $total_area]
puts $out ""

# Utilization as the floorplan defines it: cell area over the die less the
# macros and the keep-out.
set die [[ord::get_db_block] getDieArea]
set free_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu) - [dict get $areas macro] - $keepout_size ** 2}]
puts $out [format "Utilization               %.1f%%" [expr {100.0 * $total_area / $free_area}]]
puts $out [format "Worst slack (slow, setup) %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "Total negative slack      %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 3 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [read [open $report]]

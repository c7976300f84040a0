# ==========================================================================
# global_route.tcl : global route, timing repair and antenna repair
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access and get the larger reserve. Metal4
# and Metal5 keep all their tracks. The spine between the tile rows is the
# only horizontal passage that the global router sees between the stage
# channels (below), and at 40% held back on Metal3 it overflowed by one track
# at two walls (r11), so Metal3 keeps 75% and Metal2 70%.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# A congested route is kept for its map and timing, and the stage then stops
# before detailed routing.
set congestion_report $report_dir/congestion.rpt
set congestion_iterations 10

# The router writes the report only when it overflows, so an old one goes
# first.
file delete -force $congestion_report

pin_access
global_route -congestion_report_file $congestion_report -congestion_iterations $congestion_iterations \
    -allow_congestion -verbose

# Port budgets take their reference register from the arrivals at the time
# the constraints are read, so they are read again on routed estimates. Read
# on the clock stage's database alone, without wires, the reference came
# 39 ps early on the routed tree (release 1.0.1, lbl_ready).
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_stage_timing "global route, before repair"

report_clock_figures

# The global router derates Metal5 over a turned line buffer, although the
# macro has nothing on Metal5: it halves Metal5 wherever the macro's Metal4
# obstruction lies, since the via from Metal5 up to TopMetal1 is wide, and
# above the band of Metal4 obstruction that runs the length of the macro
# between its two rows of supply pins it leaves Metal5 no capacity at all.
# Copies of the abstract without the full-height obstructions doubled the
# Metal5 resources, and without the band removed every zero column (r09).
# The detailed router reads the shapes and routes Metal5 across. Overflow
# over a turned line buffer is therefore counted apart, with the router's
# vertical jogs inside the macro around the closed column (r12); any other
# overflow stops the stage.
proc line_buffer_columns {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round(7.2 * $dbu)}]
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match RM_IHPSG13_2P_* [$master getName]]} continue
        if {[$inst getOrient] ni {R90 R270}} continue
        set box [$inst getBBox]
        lappend columns [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
    return $columns
}

proc overflow_outside_columns {report} {
    if {![file exists $report]} { return [list 0 0 0] }
    set file [open $report]
    set text [read $file]
    close $file
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set columns [line_buffer_columns]
    set inside 0
    set outside 0
    set tracks 0
    set blocks [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end]
    foreach block $blocks {
        if {![regexp {^\s*(\w+)} $block -> direction] ||
            ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $block -> x0 y0 x1 y1]} {
            error "$report: unreadable marker: [string range $block 0 80]"
        }
        set x [expr {($x0 + $x1) / 2.0 * $dbu}]
        set y [expr {($y0 + $y1) / 2.0 * $dbu}]
        set in_column 0
        # A vertical marker counts only inside the macro itself, where the
        # router jogs on Metal4 around its own closed Metal5 column.
        set margin [expr {$direction eq "Horizontal" ? 0 : round(7.2 * $dbu)}]
        foreach column $columns {
            lassign $column cx0 cy0 cx1 cy1
            set cx0 [expr {$cx0 + $margin}]
            set cx1 [expr {$cx1 - $margin}]
            if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} { set in_column 1; break }
        }
        if {$in_column} {
            incr inside
        } else {
            if {![regexp {overflow:(\d+)} $block -> overflow]} {
                error "$report: marker without overflow: [string range $block 0 80]"
            }
            incr outside
            incr tracks $overflow
        }
    }
    set markers [regexp -all {violation type} $text]
    if {$inside + $outside != $markers} {
        error "$report: $markers markers, [expr {$inside + $outside}] read"
    }
    return [list $inside $outside $tracks]
}

# A few tracks of overflow elsewhere are left to the detailed router, which
# works on the real tracks. The final revision's first route read 19 tracks
# in 11 places where the spine passes the east end of lt0 (r14). More than
# the allowance stops the stage.
set overflow_allowance 24

lassign [overflow_outside_columns $congestion_report] column_markers other_markers other_tracks
puts "Overflow markers: $column_markers over turned line buffers, $other_markers elsewhere ($other_tracks tracks)"
if {$other_tracks > $overflow_allowance} {
    report_cell_kinds
    write_stage global_route
    error "global route overflows by $other_tracks tracks in $other_markers places outside the turned line buffers, see $congestion_report"
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Detailed routing added up to 40% to the slew of the long line-buffer
# address nets and 30% to the load of some drivers (r04), so both margins
# are wide here.
set slew_margin  40
set cap_margin   30
set setup_margin 0.05
set hold_margin  0.05

global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 40 -verbose

# Hold cells drive the SRAM address and data pins with slow edges, and the
# slew limit of those pins is tight (r05), so slew and load are repaired
# once more behind them.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Macro diodes go in after repair, which would otherwise buffer the tie
# nets that they take over the fanout limit of 8, and take the strips that
# placement has kept free for them.
detailed_placement
remove_diode_strips
set macro_diodes [insert_macro_diodes]
detailed_placement
check_macro_diodes $macro_diodes
file delete -force $report_dir/congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt
lassign [overflow_outside_columns $report_dir/congestion_repair.rpt] column_markers other_markers other_tracks
puts "Overflow markers after repair: $column_markers over turned line buffers, $other_markers elsewhere ($other_tracks tracks)"
if {$other_tracks > $overflow_allowance} {
    write_stage global_route
    error "global route overflows by $other_tracks tracks in $other_markers places after repair, see $report_dir/congestion_repair.rpt"
}

estimate_parasitics -global_routing
report_stage_timing "global route"

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# Antenna repair is left to the detailed-route stage. Here it reroutes its
# nets incrementally, and that stopped on the router's closed Metal5 columns
# over the turned line buffers (GRT-0232, r12) even with overflow allowed
# and one round only. The report below keeps the count.
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.rpt

global_connect
report_cell_kinds
report_design_area

write_guides $build_dir/route.guide
write_stage global_route

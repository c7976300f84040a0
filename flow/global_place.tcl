# ==========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==========================================================================

source flow/settings.tcl
source flow/diode_strips.tcl
read_stage spare
read_constraints

set_dont_use $dont_use_cells
set_routing

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Each clock gate is fixed in its own tile before placement: a stage's gate
# at the centre of the channel between its line buffers, the statistics gate
# at the centre of the channel between its macros. Left free, all six follow
# their shared enable register and the stage registers spread towards them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc unit_macros {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

proc fix_on_row {inst x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        return
    }
    error "no row at [$inst getName]'s tile"
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set prefix [join [lrange [split [$inst getName] .] 0 end-2] .].
    set macros [unit_macros $prefix]
    if {[llength $macros] != 2} { error "[$inst getName]: [llength $macros] macros under $prefix" }
    lassign [lmap macro $macros { $macro getBBox }] first second
    set x0 [expr {max([$first xMin], [$second xMin])}]
    set x1 [expr {min([$first xMax], [$second xMax])}]
    set y0 [expr {max([$first yMin], [$second yMin])}]
    set y1 [expr {min([$first yMax], [$second yMax])}]
    # Between two facing macros one of the overlaps is negative, and the
    # midpoint of both spans is the centre of their channel.
    if {$x1 >= $x0 && $y1 >= $y0} {
        error "[$inst getName]: its macros do not face each other across a channel"
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    fix_on_row $inst $x $y
    lappend clock_gates $inst
    puts [format "Clock gate %-40s at %8.2f %8.2f" [$inst getName] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Density guide over stage 2
# --------------------------------------------------------------------------

# Stage 2's placement region read 67.4% on release 1.0.1's routed base with
# the final revision's share (limit 65%), against 59 to 62% for the other
# stages. A fifth of its cell area was stage 1's registers, pulled down from
# the tile above along the cascade. A partial blockage over the region
# leaves the placer part of its sites, and is removed again before
# legalization, which would treat it as a hard blockage. A trial at 80% took
# the region from 57.3% to 47.9% at this stage, far more than the 3 points
# needed, so the guide keeps 90%.
set guide_density 90
set guide_macros  [unit_macros {g_stage\[1\].u_stage.}]
if {[llength $guide_macros] != 2} { error "stage 2 has [llength $guide_macros] line buffers" }
lassign [lsort -integer -index 0 [lmap macro $guide_macros {
    set box [$macro getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]] west east

# The region reaches up to the middle of the spine.
set row_top [lindex $west 3]
set spine_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [[$inst getBBox] yMin]
    if {$bottom >= $row_top && ($spine_top eq "" || $bottom < $spine_top)} { set spine_top $bottom }
}
set guide_box [list [lindex $west 1] [lindex $west 2] [lindex $east 0] [expr {($row_top + $spine_top) / 2}]]
set guide [odb::dbBlockage_create $block {*}$guide_box]
$guide setMaxDensity $guide_density
puts [format "Density guide over stage 2: %.1f %.1f %.1f %.1f um at %d%%" \
    {*}[lmap value $guide_box { expr {$value / double($dbu)} }] $guide_density]

# --------------------------------------------------------------------------
# Diode strips
# --------------------------------------------------------------------------

# Kept free beside every macro pin edge until the route stage places the
# macro diodes there (flow/diode_strips.tcl, flow/antenna.tcl).
create_diode_strips

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set place_density 0.65

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

odb::dbBlockage_destroy $guide
foreach inst $clock_gates { $inst setPlacementStatus PLACED }

global_connect
estimate_parasitics -placement
report_design_area

write_stage global_place

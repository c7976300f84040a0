# ==========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==========================================================================

source flow/settings.tcl
read_stage pdn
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
# in the strip above its macros. Left free, all six follow their shared
# enable register and the stage registers spread towards them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip_offset [expr {round(40.0 * $dbu)}]

proc unit_macros {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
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
    lassign [lmap macro $macros { $macro getBBox }] lower upper
    set x [expr {(min([$lower xMin], [$upper xMin]) + max([$lower xMax], [$upper xMax])) / 2}]
    if {[$upper yMin] > [$lower yMax]} {
        set y [expr {([$lower yMax] + [$upper yMin]) / 2}]
    } else {
        set y [expr {max([$lower yMax], [$upper yMax]) + $strip_offset}]
    }
    fix_on_row $inst $x $y
    lappend clock_gates $inst
    puts [format "Clock gate %-40s at %8.2f %8.2f" [$inst getName] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Street blockages
# --------------------------------------------------------------------------

# The SRAMs cover Metal1 to Metal4 whole, so where the upper line buffers of
# the bottom tiles meet the lower ones of the top tiles, the streets are the
# only vertical passage between the two rows of tiles. Soft blockages keep the
# placer out of the streets there and leave them to the wires. Placed, they
# held 2,700 cells and global routing overflowed over the macros.
set street_gap [expr {round(60.0 * $dbu)}]
set line_buffers {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} { lappend line_buffers $inst }
}

proc abuts_vertically {inst} {
    set box [$inst getBBox]
    foreach other $::line_buffers {
        set other_box [$other getBBox]
        if {[$other_box xMin] == [$box xMin] &&
            ([$other_box yMin] == [$box yMax] || [$other_box yMax] == [$box yMin])} { return 1 }
    }
    return 0
}

set street_boxes {}
foreach west $line_buffers {
    if {![abuts_vertically $west]} continue
    set west_box [$west getBBox]
    foreach east $line_buffers {
        set east_box [$east getBBox]
        if {[$east_box yMin] != [$west_box yMin]} continue
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {$gap <= 0 || $gap > $street_gap} continue
        set street [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
        $street setSoft
        lappend street_boxes [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    }
}
puts "Street blockages: [llength $street_boxes]"

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set place_density 0.65

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

foreach inst $clock_gates { $inst setPlacementStatus PLACED }

global_connect
estimate_parasitics -placement
report_design_area

write_stage global_place

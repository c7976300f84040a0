# ==========================================================================
# check_floorplan.tcl : floorplan, macro and supply rules of mlseg
# ==========================================================================

# Usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_floorplan.tcl

set flow_corners slow
source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value}  { return [expr {$value / double($::dbu)}] }
proc um2 {value} { return [expr {$value / double($::dbu) / double($::dbu)}] }

# --------------------------------------------------------------------------
# Results table
# --------------------------------------------------------------------------

set results {}
set failures 0

proc result {check value limit verdict} {
    lappend ::results [list $check $value $limit $verdict]
    if {$verdict eq "FAIL"} { incr ::failures }
}

proc verdict {ok} { return [expr {$ok ? "pass" : "FAIL"}] }

proc print_results {} {
    puts ""
    puts [format "%-40s %-24s %-18s %s" Check Value Limit Result]
    puts [string repeat - 92]
    foreach row $::results { puts [format "%-40s %-24s %-18s %s" {*}$row] }
    puts [string repeat - 92]
    puts [expr {$::failures ? "$::failures check(s) failed" : "floorplan checks passed"}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![string match $master_pattern [$master getName]]} continue
        if {![regexp $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

set macros       [find_macros * .]
set line_buffers [find_macros RM_IHPSG13_2P_512x32* {u_lb[12]\M}]
set tables       [find_macros RM_IHPSG13_1P_256x48* {u_lt[01]\M}]
set statistics   [find_macros RM_IHPSG13_1P_256x64* {u_st[01]\M}]

result "macros found" "[llength $line_buffers] lb, [llength $tables] lt, [llength $statistics] st" \
    "10 lb, 2 lt, 2 st" \
    [verdict [expr {[llength $line_buffers] == 10 && [llength $tables] == 2 && [llength $statistics] == 2}]]

# Macro legality
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] not fixed" }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        lappend illegal "[$inst getName] outside the die"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} { lappend illegal "[$inst getName] off grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        if {[boxes_overlap $box [box_of [$other getBBox]]]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
result "macro legality" [llength $illegal] 0 [verdict [expr {![llength $illegal]}]]
foreach problem $illegal { puts "  $problem" }

# Orientation, with each pin edge facing its channel
proc stage_of {inst} {
    regexp {g_stage\\?\[(\d+)\\?\]} [$inst getName] -> index
    return $index
}

set stages {}
foreach inst $line_buffers { dict lappend stages [stage_of $inst] $inst }

set misturned {}
proc expect_orient {inst orient} {
    if {[$inst getOrient] ne $orient} {
        lappend ::misturned "[$inst getName] is [$inst getOrient], not $orient"
    }
}
proc expect_pair {pair what} {
    if {[llength $pair] != 2} {
        lappend ::misturned "$what has [llength $pair] macros"
        return
    }
    lassign [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $pair] lower upper
    expect_orient $lower MX
    expect_orient $upper R0
    if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
        lappend ::misturned "$what macros are not stacked in one column"
    }
}
dict for {stage pair} $stages { expect_pair $pair "stage $stage" }
expect_pair $tables "table tile"
foreach inst $statistics { expect_orient $inst MX }
result "macro orientation" [llength $misturned] 0 [verdict [expr {![llength $misturned]}]]
foreach problem $misturned { puts "  $problem" }

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

set keepout [list [$die xMin] [$die yMin] \
    [expr {[$die xMin] + round($keepout_size * $dbu)}] [expr {[$die yMin] + round($keepout_size * $dbu)}]]

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[boxes_overlap $keepout [box_of [$inst getBBox]]]} { lappend intruders "cell [$inst getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[boxes_overlap $keepout [box_of $shape]]} { lappend intruders "supply [$net getName]" }
        }
    }
    # Routed wiring is held to the keep-out in the GDS by check_keepout.py,
    # since the database's wire shapes cannot be read from Tcl here.
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[boxes_overlap $keepout [box_of $shape]]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
result "keep-out contents" [llength [lsort -unique $intruders]] 0 [verdict [expr {![llength $intruders]}]]
foreach problem [lrange [lsort -unique $intruders] 0 19] { puts "  $problem" }

# Keep-out blockages
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [box_of [$blockage getBBox]]
    if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= [lindex $keepout 1] &&
        [lindex $box 2] >= [lindex $keepout 2] && [lindex $box 3] >= [lindex $keepout 3]} {
        set placement_blocked 1
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] ne $layer} continue
        set box [box_of [$obstruction getBBox]]
        if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= [lindex $keepout 1] &&
            [lindex $box 2] >= [lindex $keepout 2] && [lindex $box 3] >= [lindex $keepout 3]} {
            set covered 1
        }
    }
    if {!$covered} { lappend open_layers [$layer getName] }
}
result "keep-out placement blockage" [expr {$placement_blocked ? "present" : "missing"}] present \
    [verdict $placement_blocked]
result "keep-out routing obstructions" \
    [expr {[llength $open_layers] ? "missing on [join $open_layers ,]" : "every layer"}] \
    "every layer" [verdict [expr {![llength $open_layers]}]]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc expected_edge {name} {
    if {[string match vec_* $name]} { return west }
    if {[string match lbl_* $name]} { return east }
    return north
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$::die xMin]} { return west }
    if {$x1 >= [$::die xMax]} { return east }
    if {$y1 >= [$::die yMax]} { return north }
    if {$y0 <= [$::die yMin]} { return south }
    return inside
}

set misplaced {}
set signal_pins 0
set top_routing_level [[$tech findLayer Metal5] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "[$bterm getName] unplaced"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set edge [edge_of [box_of $shape]]
            if {$edge ne [expected_edge [$bterm getName]]} {
                lappend misplaced "[$bterm getName] on the $edge edge"
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_routing_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result "pin sides" "[llength $misplaced] of $signal_pins wrong" 0 [verdict [expr {![llength $misplaced]}]]
foreach problem [lrange $misplaced 0 19] { puts "  $problem" }

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

# Routed signal wiring is held to its layers in the DEF by
# check_route_layers.py, since the database's wire shapes cannot be read from
# Tcl here; this part covers the layer setting and the pins.
set high_wires 0
set max_layer [$block getMaxRoutingLayer]
set max_layer_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
result "signal routing layer" $max_layer_name "Metal5 at most" \
    [verdict [expr {$max_layer > 0 && $max_layer <= $top_routing_level}]]
result "signal shapes above Metal5" [expr {$high_wires + [llength $high_pins]}] 0 \
    [verdict [expr {!$high_wires && ![llength $high_pins]}]]

set chip_layer [$tech findLayer TopMetal2]
set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq $chip_layer} { incr chip_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[$shape getTechLayer] eq $chip_layer} { incr chip_shapes }
        }
    }
}
result "shapes on TopMetal2" $chip_shapes 0 [verdict [expr {!$chip_shapes}]]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set floating_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr floating_supplies }
    }
}
result "unconnected supply pins" $floating_supplies 0 [verdict [expr {!$floating_supplies}]]

foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getSWires]]} {
        result "$net grid" "no grid" connected FAIL
        continue
    }
    set connected [expr {![catch {check_power_grid -net $net} status] && $status}]
    result "$net grid" [expr {$connected ? "connected" : "open"}] connected [verdict $connected]
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set unplaced 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
if {$unplaced} {
    result "cell placement" "$unplaced of $cells unplaced" "legal" "skipped"
} else {
    set legal [expr {![catch {check_placement -verbose} message]}]
    result "cell placement" [expr {$legal ? "legal" : "illegal"}] legal [verdict $legal]
}

# --------------------------------------------------------------------------
# Utilization and region density
# --------------------------------------------------------------------------

# Filler cells take the space that is left and count in no density.
proc is_filler {inst} {
    return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [um2 [expr {[$master getWidth] * [$master getHeight]}]]
}

set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [cell_area $inst]}] }
set cell_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    set cell_total [expr {$cell_total + [cell_area $inst]}]
}
# The plan's rule counts the core, so the routing corridors between the die
# edge and the core stay out, and so does the part of the keep-out outside it.
set core        [$block getCoreArea]
set core_area   [um2 [expr {double([$core dx]) * [$core dy]}]]
set keepout_x0  [expr {max([um [$core xMin]], 0.0)}]
set keepout_in  [expr {max($keepout_size - $keepout_x0, 0.0) * $keepout_size}]
set free_area   [expr {$core_area - $macro_area - $keepout_in}]
set utilization [expr {100.0 * $cell_total / $free_area}]
result "utilization" [format "%.1f%%" $utilization] "51% at freeze" report

# Regions, in um, from the placed macros
proc bbox_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die_width  [um [$core xMax]]
set die_height [um [$core yMax]]
set regions {}
set tile_names {0 A1 1 A2 2 B2 3 C2 4 B1}
dict for {stage pair} $stages {
    if {[llength $pair] != 2} continue
    lassign [lsort -real -index 1 [lmap inst $pair { bbox_um $inst }]] lower upper
    dict set regions "channel [dict get $tile_names $stage] (stage [expr {$stage + 1}])" \
        [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
}
if {[llength $tables] == 2} {
    lassign [lsort -real -index 1 [lmap inst $tables { bbox_um $inst }]] lower upper
    set column_left [lindex $lower 0]
    dict set regions "channel C1 (tables)" [list $column_left [lindex $lower 3] $die_width [lindex $upper 1]]
    dict set regions "register band C1" [list $column_left [lindex $upper 3] $die_width $die_height]
    dict set regions "C1 beside lt0" [list [lindex $lower 2] [lindex $lower 1] $die_width [lindex $lower 3]]
    dict set regions "C1 beside lt1" [list [lindex $upper 2] [lindex $upper 1] $die_width [lindex $upper 3]]
}
if {[llength $statistics] == 2} {
    set stats_boxes [lsort -real -index 0 [lmap inst $statistics { bbox_um $inst }]]
    set stats_top [lindex $stats_boxes 0 3]
    dict set regions "statistics strip" [list $keepout_size $stats_top $die_width $keepout_size]
    dict set regions "south-east corner" [list [lindex $stats_boxes end 2] 0 $die_width $stats_top]
}
set columns [lsort -unique -real [lmap inst $line_buffers { lindex [bbox_um $inst] 0 }]]
if {[llength $line_buffers]} {
    set lb_width [lindex [bbox_um [lindex $line_buffers 0]] 2]
    set lb_width [expr {$lb_width - [lindex [bbox_um [lindex $line_buffers 0]] 0]}]
}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] name {"street A-B" "street B-C"} {
    dict set regions $name [list [expr {$left + $lb_width}] $keepout_size $right $die_height]
}

proc region_of {x y} {
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
    }
    return ""
}

set region_cells {}
set stray_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [bbox_um $inst]
    set name [region_of [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    if {$name eq ""} {
        set stray_area [expr {$stray_area + [cell_area $inst]}]
    } else {
        dict set region_cells $name [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] + [cell_area $inst] : [cell_area $inst]}]
    }
}

set channel_limit 65.0
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set used [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0}]
    set density [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]
    if {[string match "channel *" $name]} {
        set note [expr {$density <= $channel_limit ? "report" : "report (over)"}]
        result "density $name" [format "%.1f%%" $density] "65% at freeze" $note
    } else {
        result "density $name" [format "%.1f%%" $density] "" report
    }
}
result "cell area outside regions" [format "%.0f um2" $stray_area] "" report

print_results
exit [expr {$failures ? 1 : 0}]

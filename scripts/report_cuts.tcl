# ==========================================================================
# report_cuts.tcl : nets and free tracks at each cut between tiles
# ==========================================================================

# Usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/report_cuts.tcl

set flow_corners slow
source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# --------------------------------------------------------------------------
# Tiles from the placed macros
# --------------------------------------------------------------------------

set line_buffers {}
set tables {}
set statistics {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_stage\\?\[(\d+)\\?\]} $name -> stage]} {
        dict lappend line_buffers $stage $inst
    } elseif {[string match *u_lt* $name]} {
        lappend tables $inst
    } elseif {[string match *u_st* $name]} {
        lappend statistics $inst
    }
}
if {[dict size $line_buffers] != 5 || [llength $tables] != 2 || [llength $statistics] != 2} {
    error "expected five line-buffer pairs, two tables and two statistics macros"
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set tiles {}
dict for {stage pair} $line_buffers {
    lassign [lsort -real -index 0 [lmap inst $pair { box_um $inst }]] west east
    dict set tiles $stage [list [lindex $west 0] [lindex $west 1] [lindex $east 2] [lindex $west 3]]
}
set bottom_y [tcl::mathfunc::min {*}[lmap {stage box} $tiles { lindex $box 1 }]]
set top_y    [tcl::mathfunc::max {*}[lmap {stage box} $tiles { lindex $box 1 }]]
set spine_y0 [tcl::mathfunc::max {*}[lmap {stage box} $tiles { expr {[lindex $box 1] == $bottom_y ? [lindex $box 3] : $bottom_y} }]]
lassign [lsort -real -index 1 [lmap inst $statistics { box_um $inst }]] st0 st1
set core [$block getCoreArea]

# --------------------------------------------------------------------------
# Cuts
# --------------------------------------------------------------------------

# A vertical cut through the macro west of the gap between two neighbouring
# tiles of a row, over the height of that row and the spine; a horizontal cut along the spine; and
# the boundary of the statistics channel, whose nets leave through the
# passage east of the statistics macros or over the line buffers beside it.
set cuts {}
foreach row [list $bottom_y $top_y] {
    set row_tiles [lsort -real -index 0 [lmap {stage box} $tiles { if {[lindex $box 1] != $row} continue; set box }]]
    set edges [lmap box $row_tiles { list [lindex $box 0] [lindex $box 2] }]
    if {$row == $top_y} {
        set table_x0 [lindex $st0 0]
        lappend edges [list $table_x0 [lindex [lsort -real -index 0 [lmap {stage box} $tiles { if {[lindex $box 1] != $row || [lindex $box 0] < $table_x0} continue; set box }]] 0 0]]
        set edges [lsort -real -index 0 $edges]
    }
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        # Inside the line buffer west of the gap, where Metal3 is blocked
        set x [expr {[lindex $left 1] - 100.0}]
        set y0 [expr {$row == $bottom_y ? [um [$core yMin]] : $spine_y0}]
        set y1 [expr {$row == $bottom_y ? $top_y : [um [$core yMax]]}]
        lappend cuts [list "[expr {$row == $bottom_y ? {bottom} : {top}}] row at x [format %.0f $x]" vertical $x $y0 $y1]
    }
}
lappend cuts [list "spine" horizontal [expr {($spine_y0 + $top_y) / 2.0}] [um [$core xMin]] [um [$core xMax]]]

# The global router leaves Metal5 over a turned line buffer next to no
# capacity (flow/global_route.tcl), so at each wall every net that crosses
# it, in either row, is counted against the spine's tracks alone.
set spine_cuts {}
foreach cut $cuts {
    lassign $cut name orientation x
    if {$orientation ne "vertical"} continue
    lappend spine_cuts [list "spine at x [format %.0f $x]" $x]
}

# --------------------------------------------------------------------------
# Free tracks across a cut
# --------------------------------------------------------------------------

# Tracks that cross the cut line on the layers that run across it, less
# those covered by a macro's obstruction or a supply wire at the line, scaled
# by the router's layer adjustment.
set adjustment {Metal2 0.30 Metal3 0.25 Metal4 0.0 Metal5 0.0}
set pitch      {Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42}

proc blocked_spans {layer_name orientation position} {
    set spans {}
    set layer [$::tech findLayer $layer_name]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach obs [$master getObstructions] {
            if {[$obs getTechLayer] ne $layer} continue
            lappend spans [span_of [placed_rect $inst $obs] $orientation $position]
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
                lappend spans [span_of [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $orientation $position]
            }
        }
    }
    return [lsearch -all -inline -not $spans {}]
}

# A master's shape placed by its instance's orientation, as a list in dbu
proc placed_rect {inst shape} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set box    [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set corners {}
    foreach x [list [$shape xMin] [$shape xMax]] y [list [$shape yMin] [$shape yMax]] {
        switch [$inst getOrient] {
            R0   { lappend corners [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
            MX   { lappend corners [list [expr {$x0 + $x}] [expr {$y0 + $height - $y}]] }
            R90  { lappend corners [list [expr {$x0 + $height - $y}] [expr {$y0 + $x}]] }
            R270 { lappend corners [list [expr {$x0 + $y}] [expr {$y0 + $width - $x}]] }
            default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
        }
    }
    lassign $corners a b
    return [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
        [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
}

# The part of a rectangle (x0 y0 x1 y1 in dbu) that lies on the cut line
proc span_of {rect orientation position} {
    lassign $rect x0 y0 x1 y1
    set p [expr {round($position * $::dbu)}]
    if {$orientation eq "vertical"} {
        if {$x0 > $p || $x1 < $p} { return {} }
        return [list [um $y0] [um $y1]]
    }
    if {$y0 > $p || $y1 < $p} { return {} }
    return [list [um $x0] [um $x1]]
}

proc free_tracks {layer orientation position low high} {
    set step [dict get $::pitch $layer]
    set covered 0.0
    set spans [lsort -real -index 0 [blocked_spans $layer $orientation $position]]
    set reach $low
    foreach span $spans {
        lassign $span from to
        set from [expr {max($from, $reach)}]
        set to   [expr {min($to, $high)}]
        if {$to > $from} {
            set covered [expr {$covered + $to - $from}]
            set reach $to
        }
    }
    set tracks [expr {($high - $low - $covered) / $step}]
    return [expr {int($tracks * (1.0 - [dict get $::adjustment $layer]))}]
}

# --------------------------------------------------------------------------
# Nets across a cut
# --------------------------------------------------------------------------

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list [um $x] [um $y]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $points
}

proc crossing_nets {orientation position low high} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set points [pin_points $net]
        if {[llength $points] < 2} continue
        set axis  [expr {$orientation eq "vertical" ? 0 : 1}]
        set along [expr {1 - $axis}]
        set before 0
        set after  0
        foreach point $points {
            set at [lindex $point $along]
            if {$at < $low || $at > $high} continue
            if {[lindex $point $axis] < $position} { incr before } else { incr after }
        }
        if {$before && $after} { incr count }
    }
    return $count
}

proc in_box {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts [format "%-28s %6s %8s %8s %8s %8s %7s" cut nets Metal2 Metal3 Metal4 Metal5 spare]
foreach cut $cuts {
    lassign $cut name orientation position low high
    set layers [expr {$orientation eq "vertical" ? {Metal3 Metal5} : {Metal2 Metal4}}]
    set tracks {}
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        dict set tracks $layer [expr {$layer in $layers ? [free_tracks $layer $orientation $position $low $high] : "-"}]
    }
    set total [tcl::mathop::+ {*}[lmap layer $layers { dict get $tracks $layer }]]
    set nets  [crossing_nets $orientation $position $low $high]
    puts [format "%-28s %6d %8s %8s %8s %8s %6.0f%%" $name $nets {*}[dict values $tracks] \
        [expr {$total > 0 ? 100.0 * ($total - $nets) / $total : 0.0}]]
}

# Statistics channel: its nets leave down the passage (Metal2 and Metal4
# across the top of st0's row) or sideways over the macros on Metal5.
set channel [list [lindex $st0 0] [lindex $st0 3] [um [$core xMax]] [lindex $st1 1]]
set tile_x1 [lindex $channel 2]
dict for {stage box} $tiles {
    if {[lindex $box 1] == $top_y && [lindex $box 0] > [lindex $st0 0]} { set tile_x1 [expr {min($tile_x1, [lindex $box 0])}] }
}
lset channel 2 $tile_x1
set leaving 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set inside 0
    set outside 0
    foreach point [pin_points $net] {
        if {[in_box $point $channel]} { incr inside } else { incr outside }
    }
    if {$inside && $outside} { incr leaving }
}
set passage_y [lindex $st0 1]
set down [expr {[free_tracks Metal2 horizontal $passage_y [lindex $st0 2] $tile_x1] + [free_tracks Metal4 horizontal $passage_y [lindex $st0 2] $tile_x1]}]
set west [free_tracks Metal5 vertical [expr {[lindex $st0 0] - 5.0}] [lindex $channel 1] [lindex $channel 3]]
set east [free_tracks Metal5 vertical [expr {$tile_x1 + 5.0}] [lindex $channel 1] [lindex $channel 3]]
set total [expr {$down + $west + $east}]
puts [format "%-28s %6d  passage %d, Metal5 west %d, east %d %6.0f%%" "statistics channel" $leaving $down $west $east \
    [expr {$total > 0 ? 100.0 * ($total - $leaving) / $total : 0.0}]]

foreach cut $spine_cuts {
    lassign $cut name x
    set tracks [expr {[free_tracks Metal3 vertical $x $spine_y0 $top_y] + [free_tracks Metal5 vertical $x $spine_y0 $top_y]}]
    set nets [crossing_nets vertical $x [um [$core yMin]] [um [$core yMax]]]
    puts [format "%-28s %6d  Metal3 and Metal5 in the spine %d %6.0f%%" $name $nets $tracks \
        [expr {$tracks > 0 ? 100.0 * ($tracks - $nets) / $tracks : 0.0}]]
}

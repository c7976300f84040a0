# ==========================================================================
# diode_strips.tcl : free rows beside macro pin edges for their diodes
# ==========================================================================

set diode_master sg13g2_antennanp

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Diode strips
# The rows along a macro's pin edge are full of hold cells and read
# registers by the time the macro diodes go in at global routing, which
# would push a diode far from its pin. A strip beside each pin edge is
# therefore kept free from global placement on: nine sites (4.32 um) deep
# beside a turned line buffer, whose rows meet the edge end on, and the
# nearest whole row beside the other macros. Each strip spans the edge's
# pins and 5 um beyond.
set strip_sites  9
set strip_margin 5.0
set strip_detour 20.0

# The macro edge nearest to a pin: xmin, xmax, ymin or ymax
proc pin_edge {inst iterm} {
    set box [$inst getBBox]
    lassign [pin_centre $iterm] x y
    set edges [list \
        [list [expr {$x - [$box xMin]}] xmin] [list [expr {[$box xMax] - $x}] xmax] \
        [list [expr {$y - [$box yMin]}] ymin] [list [expr {[$box yMax] - $y}] ymax]]
    lindex [lsort -integer -index 0 $edges] 0 1
}

proc diode_strips {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {round($::strip_margin * $dbu)}]
    set site   [[[lindex [$block getRows] 0] getSite] getWidth]
    set depth  [expr {$::strip_sites * $site}]
    set detour [expr {round($::strip_detour * $dbu)}]
    set strips {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set edges {}
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
            lappend edges [pin_edge $inst $iterm]
        }
        set edges [lsort -unique $edges]
        if {[llength $edges] != 1} { error "[$inst getName]: pins on the edges $edges" }
        if {$edges in {xmin xmax}} {
            set low  [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$box yMin])}]
            set high [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$box yMax])}]
            if {$edges eq "xmin"} {
                set halo [nearest_site_x [$box xMin] -1 $low $high]
                lappend strips [list [expr {$halo - $depth}] $low $halo $high]
            } else {
                set halo [nearest_site_x [$box xMax] 1 $low $high]
                lappend strips [list $halo $low [expr {$halo + $depth}] $high]
            }
        } else {
            set low  [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$box xMin])}]
            set high [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$box xMax])}]
            set edge [expr {$edges eq "ymin" ? [$box yMin] : [$box yMax]}]
            set nearest ""
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$row_box xMax] <= $low || [$row_box xMin] >= $high} continue
                set gap [expr {$edges eq "ymin" ? $edge - [$row_box yMax] : [$row_box yMin] - $edge}]
                if {$gap < 0} continue
                if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap [$row_box yMin] [$row_box yMax]]
                }
            }
            if {$nearest eq ""} { error "[$inst getName]: no row beside its pin edge" }
            lassign $nearest gap row_low row_high
            set strip [list $low $row_low $high $row_high]
            lappend strips $strip

            # Where a fixed cell takes part of that row, the next row out
            # is kept free too, over the cell and strip_detour either side.
            set height [expr {$row_high - $row_low}]
            set outer [expr {$edges eq "ymin" ? $row_low - $height : $row_high}]
            set spans {}
            foreach span [fixed_spans $strip] {
                lassign $span start end
                set start [expr {max($low, $start - $detour)}]
                set end   [expr {min($high, $end + $detour)}]
                if {[llength $spans] && $start <= [lindex $spans end 1]} {
                    lset spans end 1 [expr {max([lindex $spans end 1], $end)}]
                } else {
                    lappend spans [list $start $end]
                }
            }
            foreach span $spans {
                lassign $span start end
                lappend strips [list $start $outer $end [expr {$outer + $height}]]
            }
        }
    }
    return [concat {*}[lmap strip $strips { cut_strip $strip }]]
}

# Fixed cells (the spare groups) keep their places, so a strip is cut
# round every one that it meets, along its length, and a piece too short
# for a diode is left out.
proc fixed_spans {strip} {
    lassign $strip x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 > $y1 - $y0}]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend spans [expr {$along_x ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
    }
    return [lsort -integer -index 0 $spans]
}

proc cut_strip {strip} {
    lassign $strip x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 > $y1 - $y0}]
    set low  [expr {$along_x ? $x0 : $y0}]
    set high [expr {$along_x ? $x1 : $y1}]
    set pieces {}
    foreach span [fixed_spans $strip] {
        lassign $span start end
        if {$start > $low} { lappend pieces [list $low $start] }
        set low [expr {max($low, $end)}]
    }
    if {$high > $low} { lappend pieces [list $low $high] }
    set width [[[ord::get_db] findMaster $::diode_master] getWidth]
    set strips {}
    foreach piece $pieces {
        lassign $piece start end
        if {$end - $start < $width} continue
        lappend strips [expr {$along_x ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end]}]
    }
    return $strips
}

# The first site edge beyond the halo of a vertical pin edge at x, going in
# direction step, among the rows that span low to high
proc nearest_site_x {x step low high} {
    set nearest ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
        set edge [expr {$step < 0 ? [$box xMax] : [$box xMin]}]
        if {($edge - $x) * $step < 0} continue
        if {$nearest eq "" || abs($edge - $x) < abs($nearest - $x)} { set nearest $edge }
    }
    if {$nearest eq ""} { error "no row beside the pin edge at x $x" }
    return $nearest
}

proc create_diode_strips {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area 0.0
    foreach strip [diode_strips] {
        odb::dbBlockage_create $block {*}$strip
        lassign $strip x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
    }
    puts [format "Diode strips: %d, %.0f um2" [llength [diode_strips]] $area]
}

proc remove_diode_strips {} {
    set block [ord::get_db_block]
    set strips [diode_strips]
    set removed 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $strips} continue
        odb::dbBlockage_destroy $blockage
        incr removed
    }
    if {$removed != [llength $strips]} { error "$removed of [llength $strips] diode strips found" }
    puts "Diode strips removed: $removed"
}


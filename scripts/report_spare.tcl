# ==========================================================================
# report_spare.tcl : spare-cell groups and their reach
# ==========================================================================

# Usage: SPARE_DB=build/flow/final.odb SPARE_REPORT=FILE [SPARE_MAX_UM=150]
#        openroad -exit scripts/report_spare.tcl

set database   $::env(SPARE_DB)
set report     $::env(SPARE_REPORT)
set max_um     [expr {[info exists ::env(SPARE_MAX_UM)] ? double($::env(SPARE_MAX_UM)) : 150.0}]
set lines      {}
set failures   {}

proc finish {} {
    global lines failures report
    if {[llength $failures]} {
        lappend lines "" {*}[lmap failure $failures { string cat "FAIL: " $failure }]
        lappend lines "spare-report: FAIL"
    } else {
        lappend lines "" "spare-report: PASS"
    }
    file mkdir [file dirname $report]
    set file [open $report.tmp w]
    puts $file [join $lines \n]
    close $file
    file rename -force $report.tmp $report
    puts [lindex $lines end]
    exit [expr {[llength $failures] ? 1 : 0}]
}

lappend lines "Spare cells of $database"
if {![file exists $database]} {
    lappend failures "$database not found"
    finish
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# A spare's kind is the last field of its name. A group holds one of each
# kind once the digits of inv0/inv1, tie0/tie1 and diode0/diode1 are dropped.
set kind_of {
    inv0 inv  inv1 inv  nand2 nand2  nor2 nor2  aoi21 aoi21  mux2 mux2  xnor2 xnor2
    buf buf  dff dff  tie0 tie  tie1 tie  diode0 diode  diode1 diode
}
set group_kinds {inv nand2 nor2 aoi21 mux2 xnor2 buf dff tie diode}
set name_pattern "^spare_(\[A-Za-z\]\[A-Za-z0-9\]*)_(0|\[1-9\]\[0-9\]*)_([join [dict keys $kind_of] |])\$"

proc um {value} { return [expr {$value / double($::dbu)}] }

set standard_count 0
set standard_area  0.0
set unplaced       0
set bad_names      {}
set groups         {}
set kind_tally     {}
set cells          {}
set registers      {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} continue

    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr standard_count
    set standard_area [expr {$standard_area + $area}]

    set box  [$inst getBBox]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp $name_pattern $name -> place number kind]} {
            lappend bad_names $name
            continue
        }
        set group spare_${place}_$number
        set kind  [dict get $kind_of $kind]
        dict lappend groups $group [list $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        lassign {0 0.0} count sum
        if {[dict exists $kind_tally $kind]} { lassign [dict get $kind_tally $kind] count sum }
        dict set kind_tally $kind [list [incr count] [expr {$sum + $area}]]
        continue
    }

    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set point [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    lappend cells $point
    if {[string match sg13g2_*df* $cell] || [string match {sg13g2_dl[hl]*} $cell]} {
        lappend registers [list $name {*}$point]
    }
}

lappend lines "" \
    "Standard cells are every instance but macros, sg13g2_fill* and sg13g2_decap*. Registers are" \
    "the flip-flops (sg13g2_*df*) and latches (sg13g2_dlh*, sg13g2_dll*) that are not spares."

if {[llength $bad_names]} {
    lappend failures "spare_* names that do not parse ([llength $bad_names]): [lrange $bad_names 0 4]"
}
if {![dict size $groups]} {
    lappend failures "no spare group found"
}

# --------------------------------------------------------------------------
# Spare cells by kind
# --------------------------------------------------------------------------

proc percent {part whole} { return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}] }

lappend lines "" [format "%-16s %8s %12s %14s %14s" kind cells "area (um2)" "share, cells" "share, area"]
lassign {0 0.0} spare_count spare_area
foreach kind $group_kinds {
    lassign {0 0.0} count area
    if {[dict exists $kind_tally $kind]} { lassign [dict get $kind_tally $kind] count area }
    lappend lines [format "%-16s %8d %12.1f %13.3f%% %13.3f%%" $kind $count $area \
        [percent $count $standard_count] [percent $area $standard_area]]
    incr spare_count $count
    set spare_area [expr {$spare_area + $area}]
}
lappend lines [format "%-16s %8d %12.1f %13.3f%% %13.3f%%" "spare cells" $spare_count $spare_area \
    [percent $spare_count $standard_count] [percent $spare_area $standard_area]]
lappend lines [format "%-16s %8d %12.1f" "standard cells" $standard_count $standard_area]

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# A group's centre is the centre of its cells' bounding box.
set full    {}
set centres {}
set numbers {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set kinds [lsort -unique [lmap member $members { lindex $member 0 }]]
    set missing {}
    foreach kind $group_kinds {
        if {$kind ni $kinds} { lappend missing $kind }
    }
    set x0 [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set y0 [tcl::mathfunc::min {*}[lmap member $members { lindex $member 2 }]]
    set x1 [tcl::mathfunc::max {*}[lmap member $members { lindex $member 3 }]]
    set y1 [tcl::mathfunc::max {*}[lmap member $members { lindex $member 4 }]]
    dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] [llength $members] $missing]
    regexp {^spare_(.*)_([0-9]+)$} $group -> place number
    dict lappend numbers $place $number
    if {[llength $missing]} {
        lappend failures "$group is not full, it lacks [join $missing {, }]"
    } else {
        lappend full $group
    }
}

dict for {place list} $numbers {
    set list [lsort -integer $list]
    if {[lindex $list end] != [llength $list] - 1} {
        lappend lines "" "Note: groups of $place are numbered [join $list { }], not 0 to [expr {[llength $list] - 1}]"
    }
}

# --------------------------------------------------------------------------
# Nearest full group
# --------------------------------------------------------------------------

# Full groups' centres are binned in a grid of about one group a bin. A
# search walks rings of bins outward and stops once the unvisited bins lie
# farther than the second-nearest group found.
set die     [$block getDieArea]
set grid_x0 [um [$die xMin]]
set grid_y0 [um [$die yMin]]
set bin     [expr {max(20.0, sqrt([um [$die dx]] * [um [$die dy]] / max(1, [llength $full])))}]
set span [expr {int(ceil(max([um [$die dx]], [um [$die dy]]) / $bin)) + 1}]
array set grid {}
foreach group $full {
    lassign [dict get $centres $group] x y
    lappend grid([expr {int(floor(($x - $grid_x0) / $bin))}],[expr {int(floor(($y - $grid_y0) / $bin))}]) $group
}

# Nearest and second-nearest full group
proc nearest_groups {x y} {
    global grid bin grid_x0 grid_y0 span centres
    set column [expr {int(floor(($x - $grid_x0) / $bin))}]
    set row    [expr {int(floor(($y - $grid_y0) / $bin))}]
    lassign {Inf "" Inf} first first_group second
    for {set ring 0} {$ring <= $span} {incr ring} {
        if {$ring == 0} {
            set keys [list $column,$row]
        } else {
            set keys {}
            for {set step [expr {-$ring}]} {$step <= $ring} {incr step} {
                lappend keys [expr {$column + $step}],[expr {$row - $ring}] [expr {$column + $step}],[expr {$row + $ring}]
                if {abs($step) < $ring} {
                    lappend keys [expr {$column - $ring}],[expr {$row + $step}] [expr {$column + $ring}],[expr {$row + $step}]
                }
            }
        }
        foreach key $keys {
            if {![info exists grid($key)]} continue
            foreach group $grid($key) {
                lassign [dict get $centres $group] gx gy
                set distance [expr {hypot($gx - $x, $gy - $y)}]
                if {$distance < $first} {
                    lassign [list $distance $group $first] first first_group second
                } elseif {$distance < $second} {
                    set second $distance
                }
            }
        }
        if {$second <= $ring * $bin} break
    }
    return [list $first $first_group $second]
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

# Distances of every placed cell
set cell_distances {}
if {![llength $full]} { set cells {}; set registers {} }
foreach point $cells {
    lappend cell_distances [lindex [nearest_groups {*}$point] 0]
}

# A group's loss sends the registers nearest to it on to their
# second-nearest group.
set register_distances {}
set farthest {"" -1 "" 0 0}
set own_first  {}
set own_second {}
foreach register $registers {
    lassign $register name x y
    lassign [nearest_groups $x $y] first group second
    lappend register_distances $first
    if {$first > [lindex $farthest 1]} { set farthest [list $name $first $group $x $y] }
    if {![dict exists $own_first $group] || $first > [dict get $own_first $group]} { dict set own_first $group $first }
    if {![dict exists $own_second $group] || $second > [dict get $own_second $group]} { dict set own_second $group $second }
}

# Loss of each group
set loss {}
foreach group $full {
    set worst [expr {[dict exists $own_second $group] ? [dict get $own_second $group] : 0.0}]
    dict for {other distance} $own_first {
        if {$other ne $group} { set worst [expr {max($worst, $distance)}] }
    }
    dict set loss $group $worst
}

lappend lines "" "Groups: [dict size $centres], full: [llength $full]"
lappend lines [format "%-22s %-8s %6s %5s %21s %15s %16s" group place cells full \
    "centre (um)" "size (um)" "loss leaves (um)"]
foreach group [lsort -dictionary [dict keys $centres]] {
    lassign [dict get $centres $group] x y width height count missing
    regexp {^spare_(.*)_[0-9]+$} $group -> place
    set after [expr {[dict exists $loss $group] ? [format %.1f [dict get $loss $group]] : "-"}]
    lappend lines [format "%-22s %-8s %6d %5s %10.1f %10.1f %7.1f x %5.1f %16s" $group $place $count \
        [expr {[llength $missing] ? "no" : "yes"}] $x $y $width $height $after]
}
lappend lines "" "\"loss leaves\" is the farthest register from a full group once that group is gone."

# --------------------------------------------------------------------------
# Distances
# --------------------------------------------------------------------------

lappend lines "" "Distance from cell centres to the nearest full group's centre, spares excluded." \
    "The percentile is the nearest-rank one."
lappend lines [format "%-16s %8s %14s %18s" population cells "largest (um)" "95th percentile (um)"]
if {![llength $full]} {
    lappend failures "no full group, so no distance"
} else {
    foreach {population values} [list "standard cells" $cell_distances registers $register_distances] {
        if {[llength $values]} {
            lappend lines [format "%-16s %8d %14.1f %18.1f" $population [llength $values] \
                [tcl::mathfunc::max {*}$values] [quantile $values 0.95]]
        } else {
            lappend lines [format "%-16s %8d %14s %18s" $population 0 - -]
        }
    }
    if {$unplaced} { lappend lines "Not placed and left out: $unplaced cells" }
}

if {[llength $register_distances]} {
    lassign $farthest name distance group x y
    lappend lines "" [format "Farthest register: %s at (%.1f, %.1f) um, %.1f um from %s" $name $x $y $distance $group]
    set worst_group ""
    dict for {group after} $loss {
        if {$worst_group eq "" || $after > [dict get $loss $worst_group]} { set worst_group $group }
    }
    lappend lines [format "Critical group: %s, whose loss leaves a register %.1f um from a full group" \
        $worst_group [dict get $loss $worst_group]]
    if {$distance > $max_um} {
        lappend failures [format "register %s is %.1f um from the nearest full group, above SPARE_MAX_UM of %.1f um" \
            $name $distance $max_um]
    }
}

finish

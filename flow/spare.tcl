# ==========================================================================
# spare.tcl : spare-cell groups for metal-only changes
# ==========================================================================

source flow/settings.tcl
read_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A group holds one cell of each function that a late fix of this design
# needs, two tie cells for their inputs (eight pins each, the library's
# fanout limit) and two diodes, because a metal-only change cannot add a
# diode where a rerouted net breaks the antenna rule. Each row lists the
# kind, the master and the tie that feeds its inputs.
set group_rows {
    {
        {tie0   sg13g2_tielo      -}
        {inv0   sg13g2_inv_2      lo0}
        {inv1   sg13g2_inv_2      lo0}
        {nand2  sg13g2_nand2_2    lo0}
        {nor2   sg13g2_nor2_2     lo0}
        {buf    sg13g2_buf_4      lo0}
        {diode0 sg13g2_antennanp  -}
    }
    {
        {tie1   sg13g2_tielo      -}
        {aoi21  sg13g2_a21oi_2    lo1}
        {mux2   sg13g2_mux2_2     lo1}
        {xnor2  sg13g2_xnor2_1    lo1}
        {dff    sg13g2_sdfrbpq_1  lo0}
        {diode1 sg13g2_antennanp  -}
    }
}

# Groups stand on a grid in each free area, at most this far apart, so that
# no point of a channel lies more than about 130 um from a group.
set group_pitch 210.0

# --------------------------------------------------------------------------
# Free areas from the macros
# --------------------------------------------------------------------------

proc um {value} { return [expr {$value / double($::dbu)}] }

# Macro names hold escaped brackets, so they are found by a literal prefix.
proc macro_box {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $prefix [$inst getName]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] macros under $prefix" }
    set box [[lindex $found 0] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
}

set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { um $value }] \
    core_x0 core_y0 core_x1 core_y1

set keepout_top ""
foreach blockage [$block getBlockages] {
    set top [um [[$blockage getBBox] yMax]]
    if {$keepout_top eq "" || $top > $keepout_top} { set keepout_top $top }
}
if {$keepout_top eq ""} { error "no keep-out blockage" }

# Each stage's channel lies between its two line buffers.
set areas {}
set stage_count 0
while {1} {
    set prefix "g_stage\\\[$stage_count\\\].u_stage"
    if {[catch {macro_box $prefix.u_lb1.} west]} break
    set east [macro_box $prefix.u_lb2.]
    incr stage_count
    lappend areas [list stage$stage_count [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    dict set lb1 $stage_count $west
}
if {$stage_count < 4} { error "found $stage_count stages" }

# The spine runs between the bottom and the top tile rows. The input area
# lies west of the bottom row, above the keep-out.
set bottom_top ""
set top_bottom ""
set bottom_west ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] < $core_y0 + 10} {
        if {$bottom_top eq "" || [um [$box yMax]] > $bottom_top} { set bottom_top [um [$box yMax]] }
        if {$bottom_west eq "" || [um [$box xMin]] < $bottom_west} { set bottom_west [um [$box xMin]] }
    } elseif {$top_bottom eq "" || [um [$box yMin]] < $top_bottom} {
        set top_bottom [um [$box yMin]]
    }
}
lappend areas [list spine $core_x0 $bottom_top $core_x1 $top_bottom]
lappend areas [list input $core_x0 $keepout_top $bottom_west $bottom_top]

# The table tile: the channel between the two tables, the channel between
# the two statistics macros, and the space east of each pair up to the line
# buffer of the stage beside it.
lassign [macro_box u_table.u_lt0.] lt_x0 lt0_y0 lt_x1 lt0_y1
lassign [macro_box u_table.u_lt1.] -     lt1_y0 -     lt1_y1
lassign [macro_box u_stats.u_st0.] st_x0 st0_y0 st_x1 st0_y1
lassign [macro_box u_stats.u_st1.] -     st1_y0 -     st1_y1
set tile_east ""
dict for {stage box} $lb1 {
    set x0 [lindex $box 0]
    if {[lindex $box 1] >= $top_bottom - 1 && $x0 > $st_x1 && ($tile_east eq "" || $x0 < $tile_east)} {
        set tile_east $x0
    }
}
if {$tile_east eq ""} { error "no line buffer east of the table tile" }
lappend areas [list table $lt_x0 $lt0_y1 $lt_x1 $lt1_y0]
lappend areas [list table $lt_x1 $lt0_y0 $tile_east $st0_y0]
lappend areas [list stats $st_x0 $st0_y1 $st_x1 $st1_y0]
lappend areas [list stats $st_x1 $st0_y0 $tile_east $core_y1]

# --------------------------------------------------------------------------
# Group centres
# --------------------------------------------------------------------------

# The bus pins stand over the channel of the stage beside them, where the
# register file is placed, so the group nearest those pins is the register
# file's. Spine groups east of the last stage's west line buffer serve the
# output port.
set bus_x 0.0
set bus_pins 0
foreach bterm [$block getBTerms] {
    if {![string match s_axi_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        set bus_x [expr {$bus_x + [um [[$pin getBBox] xCenter]]}]
        incr bus_pins
    }
}
if {!$bus_pins} { error "no bus pins" }
set bus_x [expr {$bus_x / $bus_pins}]
set out_x0 [lindex [dict get $lb1 $stage_count] 0]

# A group stands off its area's centre line by up to a quarter of the
# channel, on alternate sides, because the clock tree's taps run down the
# centre of each channel. In trial t1 the groups sat on the centre line, 69
# clock buffers were legalized beside them, and the skew estimated at global
# route rose from 0.57 to 1.03 ns.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set group_width 0.0
foreach row_cells $group_rows {
    set width 0.0
    foreach cell $row_cells {
        set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth] / double($dbu) + $site_width}]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]
set group_offset 25.0

set centres {}
foreach area $areas {
    lassign $area place x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $group_pitch)))}]
    set rows    [expr {max(1, int(ceil(($y1 - $y0) / $group_pitch)))}]
    set across_y [expr {($x1 - $x0) >= ($y1 - $y0)}]
    if {$across_y} {
        set offset [expr {max(0.0, min($group_offset, ($y1 - $y0 - $group_height) / 2 - 10))}]
    } else {
        set offset [expr {max(0.0, min($group_offset, ($x1 - $x0 - $group_width) / 2 - 10))}]
    }
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            set side [expr {$index % 2 ? 1 : -1}]
            if {$across_y && $rows == 1} {
                set y [expr {$y + $side * $offset}]
            } elseif {!$across_y && $columns == 1} {
                set x [expr {$x + $side * $offset}]
            }
            incr index
            set name $place
            if {$place eq "spine" && $x > $out_x0} { set name out }
            lappend centres [list $name $x $y]
        }
    }
}

set regs_index -1
set regs_distance ""
for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] name x y
    set distance [expr {hypot($x - $bus_x, $core_y1 - $y)}]
    if {$regs_distance eq "" || $distance < $regs_distance} {
        set regs_distance $distance
        set regs_index $index
    }
}
lset centres $regs_index 0 regs

# --------------------------------------------------------------------------
# Core reset and clock
# --------------------------------------------------------------------------

# Spare flip-flops take the core reset at its root, behind the test-mode
# bypass, found from the protocol error flag's reset through its buffers.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set flag ""
foreach inst [$block getInsts] {
    if {[string match u_in.protocol_error* [$inst getName]]} { set flag $inst }
}
if {$flag eq ""} { error "no protocol error flip-flop" }
set reset_net [[$flag findITerm RESET_B] getNet]
while {1} {
    set driver [driver_inst $reset_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set reset_net [[$driver findITerm A] getNet]
}
set clock_net [[$block findBTerm clk] getNet]
puts "Spare flip-flops: clock [$clock_net getName], reset [$reset_net getName]"

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

proc place_row {inst_list x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        foreach inst $inst_list {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            set left [expr {$left + [[$inst getMaster] getWidth] + $site}]
        }
        if {$left > [$box xMax]} { error "group row at [um $x] [um $y] runs off its row" }
        return [$box dy]
    }
    error "no row at [um $x] [um $y]"
}

set counts {}
set spare_cells {}
set cells  0
set area   0.0
foreach centre $centres {
    lassign $centre place x y
    set number [expr {[dict exists $counts $place] ? [dict get $counts $place] : 0}]
    dict set counts $place [expr {$number + 1}]
    set group spare_${place}_$number

    set ties {}
    foreach tie {lo0 lo1} { dict set ties $tie [odb::dbNet_create $block ${group}_$tie] }

    set row_y [expr {round($y * $dbu)}]
    foreach row_cells $group_rows {
        set insts {}
        set width 0
        foreach cell $row_cells {
            lassign $cell kind master_name tie
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name" }
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            lappend insts $inst
            incr width [$master getWidth]
            incr cells
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]

            if {[string match tie* $kind]} {
                [$inst findITerm L_LO] connect [dict get $ties lo[string index $kind end]]
            } elseif {$kind eq "dff"} {
                [$inst findITerm D] connect [dict get $ties $tie]
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm RESET_B] connect $reset_net
            } elseif {$tie ne "-"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
                }
            }
            lappend spare_cells $inst
        }
        set left [expr {round($x * $dbu) - $width / 2}]
        set height [place_row $insts $left $row_y]
        set row_y [expr {$row_y + $height}]
    }
    puts [format "Group %-16s at %8.2f %8.2f" $group $x $y]
}

# Every tie must stay within the library's fanout limit.
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} { error "[$net getName] drives $loads pins" }
}

# Supplies are joined before the cells are marked, because global_connect
# skips cells that may not be touched. Spare flip-flops stay free, since the
# tree builder stops on a clock sink that may not be touched.
global_connect
foreach inst $spare_cells {
    if {![string match *_dff [$inst getName]]} { $inst setDoNotTouch 1 }
}

puts [format "Spare groups: %d, %d cells, %.0f um2" [llength $centres] $cells $area]
puts [format "  %-8s %6s" place groups]
dict for {place number} $counts { puts [format "  %-8s %6d" $place $number] }

write_stage spare

# ==========================================================================
# picture_db.tcl : floorplan, density, clock, spares and nets for pictures
# ==========================================================================

# Usage: PICTURE_DB=build/flow/final.odb PICTURE_DATA=FILE [PICTURE_BIN=20]
#        [PICTURE_PARTS="density clock"] [PICTURE_NETS=FILE]
#        openroad -exit flow/picture_db.tcl
# Writes one tab-separated record a line, coordinates in um. The floorplan
# is always written. PICTURE_PARTS adds any of density, clock, spare and
# nets, the last from a list of net names one a line in PICTURE_NETS.

source flow/clock_tree.tcl
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set parts [expr {[info exists ::env(PICTURE_PARTS)] ? $::env(PICTURE_PARTS) : "density clock"}]
set data  [open $::env(PICTURE_DATA).tmp w]

foreach part $parts {
    if {$part ni {density clock spare nets}} { error "unknown picture part $part" }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc box_um {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc record {args} {
    puts $::data [join [lmap field $args {
        expr {[string is double -strict $field] ? [format %.3f $field] : $field}
    }] \t]
}

proc centre {rect} {
    lassign [box_um $rect] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list [um $x] [um $y]] }
    return [centre [[$iterm getInst] getBBox]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set summary {}

# --------------------------------------------------------------------------
# Outline, macros and keep-out
# --------------------------------------------------------------------------

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
record die  {*}$die
record core {*}$core
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros { record macro [$inst getName] {*}[box_um [$inst getBBox]] }

set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend blocked [box_um [$blockage getBBox]]
    record keepout {*}[lindex $blocked end]
}

# --------------------------------------------------------------------------
# Stage regions
# --------------------------------------------------------------------------

# The regions follow the Regions section of scripts/check_floorplan.tcl: a
# stage's region is the channel between its two line buffers and the half
# of the spine beside it, and the table tile holds the channels inside its
# macro pairs, the room east of them and the gaps between them.
proc macros_of {master_pattern name_pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $master_pattern [[$inst getMaster] getName]] &&
            [regexp $name_pattern [$inst getName]]} {
            lappend found [box_um [$inst getBBox]]
        }
    }
    return $found
}

set stages {}
foreach inst $macros {
    if {![string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} continue
    if {![regexp {u_lb[12]\M} [$inst getName]]} continue
    if {![regexp {g_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} continue
    dict lappend stages $stage [box_um [$inst getBBox]]
}
set tables     [macros_of RM_IHPSG13_1P_256x48* {u_lt[01]\M}]
set statistics [macros_of RM_IHPSG13_1P_256x64* {u_st[01]\M}]

set tiles {}
set channels {}
dict for {stage pair} $stages {
    if {[llength $pair] != 2} { error "stage $stage has [llength $pair] line buffers, not 2" }
    lassign [lsort -real -index 0 $pair] west east
    dict set tiles $stage [list [lindex $west 0] [lindex $west 1] [lindex $east 2] [lindex $west 3]]
    dict set channels $stage [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}
set tile_bottoms [lsort -unique -real [lmap {stage box} $tiles { lindex $box 1 }]]
if {[llength $tile_bottoms] != 2} { error "line buffer tiles in [llength $tile_bottoms] rows, not 2" }
lassign $tile_bottoms bottom_y top_y

set spine_y0 [tcl::mathfunc::max {*}[lmap {stage box} $tiles {
    expr {[lindex $box 1] == $bottom_y ? [lindex $box 3] : $bottom_y}
}]]
set spine_y1  $top_y
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0}]

foreach stage [lsort -integer [dict keys $channels]] {
    lassign [dict get $channels $stage] x0 y0 x1 y1
    set name "stage [expr {$stage + 1}]"
    record region $name $x0 $y0 $x1 $y1
    if {$y0 == $top_y} {
        record region $name $x0 $spine_mid $x1 $spine_y1
    } else {
        record region $name $x0 $spine_y0 $x1 $spine_mid
    }
}

if {[llength $tables] != 2 || [llength $statistics] != 2} {
    error "table tile has [llength $tables] tables and [llength $statistics] statistics macros, not 2 and 2"
}
lassign [lsort -real -index 1 $tables] lt0 lt1
lassign [lsort -real -index 1 $statistics] st0 st1
set tile_x0 [lindex $lt0 0]
set tile_x1 $core_x1
dict for {stage box} $tiles {
    if {[lindex $box 1] == $top_y && [lindex $box 0] > $tile_x0} {
        set tile_x1 [expr {min($tile_x1, [lindex $box 0])}]
    }
}
record region tables $tile_x0 [lindex $lt0 3] $tile_x1 [lindex $lt1 1]
record region tables $tile_x0 [lindex $st0 3] $tile_x1 [lindex $st1 1]
record region tables [lindex $lt0 2] [lindex $lt0 1] $tile_x1 [lindex $lt0 3]
record region tables [lindex $lt1 2] [lindex $lt1 1] $tile_x1 [lindex $lt1 3]
record region tables $tile_x0 [lindex $lt1 3] $tile_x1 [lindex $st0 1]
record region tables [lindex $st0 2] [lindex $st0 1] $tile_x1 [lindex $st1 3]

# --------------------------------------------------------------------------
# Cell density
# --------------------------------------------------------------------------

if {"density" in $parts} {
    # Each cell's area is split over the bins it overlaps. Free area is the bin
    # inside the core less the macros and the hard blockages.
    set bin [expr {[info exists ::env(PICTURE_BIN)] ? double($::env(PICTURE_BIN)) : 20.0}]
    set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
    set rows    [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
    record bin_size $bin

    proc overlap {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
    }

    proc bin_box {column row} {
        set x0 [expr {$::core_x0 + $column * $::bin}]
        set y0 [expr {$::core_y0 + $row * $::bin}]
        return [list $x0 $y0 [expr {min($x0 + $::bin, $::core_x1)}] [expr {min($y0 + $::bin, $::core_y1)}]]
    }

    array set used {}
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        incr cells
        set box [box_um [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        set column0 [expr {max(0, int(floor(($x0 - $core_x0) / $bin)))}]
        set column1 [expr {min($columns - 1, int(floor(($x1 - $core_x0) / $bin)))}]
        set row0    [expr {max(0, int(floor(($y0 - $core_y0) / $bin)))}]
        set row1    [expr {min($rows - 1, int(floor(($y1 - $core_y0) / $bin)))}]
        for {set column $column0} {$column <= $column1} {incr column} {
            for {set row $row0} {$row <= $row1} {incr row} {
                set area [overlap $box [bin_box $column $row]]
                if {$area > 0} {
                    set key $column,$row
                    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
                }
            }
        }
    }
    if {!$cells} { error "no placed standard cells in $::env(PICTURE_DB)" }

    set obstacles [concat [lmap inst $macros { box_um [$inst getBBox] }] $blocked]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set box  [bin_box $column $row]
            set free [overlap $box $box]
            foreach obstacle $obstacles { set free [expr {$free - [overlap $box $obstacle]}] }
            set cell_area [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
            record bin {*}$box $cell_area [expr {max($free, 0.0)}]
        }
    }
    lappend summary "$cells cells"
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The tree is walked from the port through every tree buffer and clock gate.
# A net that drives another tree cell is trunk, any other is a leaf net.
# Antenna diodes on clock nets are left out of the loads.
if {"clock" in $parts} {
    set clock_name [expr {[info exists ::env(PICTURE_CLOCK)] ? $::env(PICTURE_CLOCK) : "clk"}]
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $clock_name" }
    set port_point {}
    foreach bpin [$port getBPins] {
        foreach shape [$bpin getBoxes] { set port_point [centre $shape] }
    }
    if {![llength $port_point]} { error "clock port $clock_name is not placed" }
    record port $clock_name {*}$port_point

    set pending [list [$port getNet]]
    set visited {}
    set net_kind {}
    set tree_cells {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1

        set driver [driver_of $net]
        set origin [expr {$driver eq "NULL" ? $port_point : [pin_point $driver]}]
        set loads {}
        set trunk 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
            lappend loads $iterm
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] && $iterm eq [clock_input $inst]} {
                set trunk 1
                set next [output_net $inst]
                dict set tree_cells [$inst getName] [expr {$next eq "NULL" ? "" : [$next getName]}]
                if {$next ne "NULL"} { lappend pending $next }
            }
        }
        set kind [expr {$trunk ? "trunk" : "leaf"}]
        dict set net_kind [$net getName] $kind
        foreach iterm $loads { record line $kind {*}$origin {*}[pin_point $iterm] }
        record net $kind [$net getName] [llength $loads]
    }

    dict for {name net_name} $tree_cells {
        set inst [$block findInst $name]
        if {[is_clock_gate $inst]} {
            set kind gate
        } elseif {[string match clkbuf_sram_* $name]} {
            set kind sram
        } elseif {[string match clkbuf_skew_* $name]} {
            set kind skew
        } elseif {[dict exists $net_kind $net_name] && [dict get $net_kind $net_name] eq "leaf"} {
            set kind leaf
        } else {
            set kind trunk
        }
        record cell $kind $name {*}[box_um [$inst getBBox]]
    }
    lappend summary "[dict size $tree_cells] tree cells of $clock_name"
}

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------

# A spare cell counts as used when an output drives logic or a diode's pin
# is on a net. The spare flip-flops are in the scan chains from the start,
# so loads that reach only scan inputs or scan_out ports, through buffers,
# delay cells and lockup latches, do not count. Neither do antenna diodes
# nor the tie cells' loads inside their own group.
proc logic_free {net depth} {
    if {$depth > 8} { return 0 }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        if {![string match spare_* [$inst getName]] &&
            ([is_tree_buffer $inst] || [string match scan_lockup_* [$inst getName]])} {
            set next [output_net $inst]
            if {$next ne "NULL" && [logic_free $next [expr {$depth + 1}]]} continue
        }
        return 0
    }
    return 1
}

proc spare_use {inst group} {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[string match *_tie? [$inst getName]]} {
            if {[llength [$net getBTerms]]} { return [$net getName] }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[string match ${group}_* [$inst getName]]} continue
                if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
                return [$net getName]
            }
        } elseif {![logic_free $net 0]} {
            return [$net getName]
        }
    }
    return ""
}

if {"spare" in $parts || "nets" in $parts} {
    set groups {}
    set places {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> place number kind]} continue
        set group spare_${place}_$number
        dict set places $group $place
        dict lappend groups $group $inst
    }
    if {"spare" in $parts && ![dict size $groups]} {
        error "no spare groups (cells spare_<place>_<n>_<kind>) in $::env(PICTURE_DB)"
    }

    set used_groups 0
    dict for {group insts} $groups {
        set boxes {}
        set uses {}
        foreach inst $insts {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "[$inst getName] is not placed" }
            lappend boxes [box_um [$inst getBBox]]
            set net [spare_use $inst $group]
            if {$net ne ""} { lappend uses [string range [$inst getName] [string length $group]+1 end] $net }
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        set count [llength $insts]
        if {$count != 13} { puts "Warning: $group has $count cells, not 13" }
        record spare $group [dict get $places $group] $count [dict size $uses] $x0 $y0 $x1 $y1
        dict for {kind net} $uses { record spare_use $group $kind $net }
        if {[dict size $uses]} { incr used_groups }
    }
    lappend summary "[dict size $groups] spare groups, $used_groups in use"
}

# --------------------------------------------------------------------------
# Listed nets
# --------------------------------------------------------------------------

# A routed net is drawn from the centre lines of its wire segments. A net
# without a wire, as before detailed routing, is drawn as straight lines
# from its driver to every other pin.
proc bterm_point {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { return [centre $shape] }
    }
    return {}
}

if {"nets" in $parts} {
    if {![info exists ::env(PICTURE_NETS)]} { error "PICTURE_NETS is not set" }
    set list_file [open $::env(PICTURE_NETS)]
    set names {}
    foreach line [split [read $list_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $list_file
    if {![llength $names]} { error "no net names in $::env(PICTURE_NETS)" }

    # Names are taken as odb gives them, with escaped brackets.
    set nets {}
    set missing {}
    foreach name $names {
        set net     [$block findNet $name]
        set escaped [string map {\[ \\\[ \] \\\]} $name]
        if {$net ne "NULL"} {
            lappend nets $net
        } elseif {[$block findNet $escaped] ne "NULL"} {
            lappend missing "$name (odb spells it $escaped)"
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] of [llength $names] listed nets not in $::env(PICTURE_DB): [join $missing {, }]"
    }

    set index 0
    foreach net $nets {
        if {[$net isSpecial]} { error "[$net getName] is a supply net" }
        set driver {}
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set point [pin_point $iterm]
            if {[$iterm isOutputSignal] && ![llength $driver]} { set driver $point } else { lappend pins $point }
        }
        foreach bterm [$net getBTerms] {
            set point [bterm_point $bterm]
            if {![llength $point]} continue
            if {[$bterm getIoType] eq "INPUT" && ![llength $driver]} { set driver $point } else { lappend pins $point }
        }
        if {![llength $driver]} {
            set driver [lindex $pins 0]
            set pins [lrange $pins 1 end]
        }
        if {![llength $driver]} { error "[$net getName] has no placed pin" }
        record terminal $index driver {*}$driver
        foreach point $pins { record terminal $index load {*}$point }

        set wire [$net getWire]
        set segments 0
        set length 0.0
        if {$wire ne "NULL"} {
            set path_itr [odb::dbWirePathItr]
            set path     [odb::dbWirePath]
            set shape    [odb::dbWirePathShape]
            $path_itr begin $wire
            while {[$path_itr getNextPath $path]} {
                set start [$path cget -point]
                while {[$path_itr getNextShape $shape]} {
                    set end [$shape cget -point]
                    if {![[$shape cget -shape] isVia] &&
                        ([$start getX] != [$end getX] || [$start getY] != [$end getY])} {
                        record wire $index [[$shape cget -layer] getName] \
                            [um [$start getX]] [um [$start getY]] [um [$end getX]] [um [$end getY]]
                        incr segments
                        set length [expr {$length + [um [expr {abs([$end getX] - [$start getX]) + abs([$end getY] - [$start getY])}]]}]
                    }
                    set start $end
                }
            }
        }
        if {$segments} {
            record signal $index [$net getName] routed $length [expr {[llength $pins] + 1}]
        } else {
            if {![llength $pins]} { error "[$net getName] has one pin and no wire" }
            foreach point $pins {
                record flight $index {*}$driver {*}$point
                set length [expr {$length + hypot([lindex $point 0] - [lindex $driver 0], [lindex $point 1] - [lindex $driver 1])}]
            }
            record signal $index [$net getName] unrouted $length [expr {[llength $pins] + 1}]
        }
        incr index
    }
    lappend summary "$index nets from $::env(PICTURE_NETS)"
}

close $data
file rename -force $::env(PICTURE_DATA).tmp $::env(PICTURE_DATA)
puts "Picture data: [llength $macros] macros, [join $summary {, }]"

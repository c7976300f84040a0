# ==========================================================================
# check_floorplan.tcl : floorplan, macro and supply rules of mlseg
# ==========================================================================

# Usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_floorplan.tcl
# CHECK_BASE=build/flow/place.odb with the final revision's CHECK_DB adds
# the comparison with the base.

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

# The side of a macro that its signal pins lie on, whatever its orientation
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    set distances [list \
        west  [expr {$sum_x / $count - [$box xMin]}] \
        east  [expr {[$box xMax] - $sum_x / $count}] \
        south [expr {$sum_y / $count - [$box yMin]}] \
        north [expr {[$box yMax] - $sum_y / $count}]]
    set edge none
    foreach {side distance} $distances {
        if {$edge eq "none" || $distance < $nearest} {
            set edge    $side
            set nearest $distance
        }
    }
    return $edge
}

# Side of box a on which box b lies, if they face each other across a gap
proc side_towards {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set beside  [expr {$ay0 < $by1 && $by0 < $ay1}]
    set stacked [expr {$ax0 < $bx1 && $bx0 < $ax1}]
    if {$beside && $bx0 >= $ax1} { return east }
    if {$beside && $bx1 <= $ax0} { return west }
    if {$stacked && $by0 >= $ay1} { return north }
    if {$stacked && $by1 <= $ay0} { return south }
    return none
}

set misturned {}
proc expect_facing {pair what} {
    if {[llength $pair] != 2} {
        lappend ::misturned "$what has [llength $pair] macros"
        return
    }
    lassign $pair first second
    set towards [side_towards [box_of [$first getBBox]] [box_of [$second getBBox]]]
    set away    [side_towards [box_of [$second getBBox]] [box_of [$first getBBox]]]
    if {$towards eq "none"} {
        lappend ::misturned "$what macros are not side by side or stacked"
        return
    }
    foreach inst [list $first $second] side [list $towards $away] {
        set edge [pin_edge $inst]
        if {$edge ne $side} {
            lappend ::misturned "[$inst getName] ([$inst getOrient]) has its pins $edge, not $side"
        }
    }
    set box_a [box_of [$first getBBox]]
    set box_b [box_of [$second getBBox]]
    set axis  [expr {$towards in {east west} ? {1 3} : {0 2}}]
    foreach index $axis {
        if {[lindex $box_a $index] != [lindex $box_b $index]} {
            lappend ::misturned "$what macros are not aligned"
            break
        }
    }
}
dict for {stage pair} $stages { expect_facing $pair "stage $stage" }
expect_facing $tables "table pair"
expect_facing $statistics "statistics pair"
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
# Scan chains
# --------------------------------------------------------------------------

# Chains are traced in the netlist from each scan_in port, through buffers
# and delay cells only, to a scan_out port. The grid stage's database is
# checked before stitching with CHECK_CHAINS=0.
set chain_count 8

proc is_scan_flop {inst}  { return [string match sg13g2_sdf* [[$inst getMaster] getName]] }
proc is_plain_flop {inst} { return [string match sg13g2_df* [[$inst getMaster] getName]] }
proc is_latch {inst}      { return [string match sg13g2_dllrq* [[$inst getMaster] getName]] }
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# Scan loads of a net: SCD pins, lockup latch inputs and scan_out ports
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend loads [list flop $inst]
        } elseif {$pin eq "D" && [is_latch $inst]} {
            lappend loads [list latch $inst]
        } elseif {$pin eq "A" && [is_repeater $inst]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend loads {*}[scan_loads $out] }
        }
    }
    return $loads
}

# Port that drives a net through buffers and clock gates, or a note of what
# stops the trace
set clock_of_net {}
proc net_source {net} {
    if {[dict exists $::clock_of_net $net]} { return [dict get $::clock_of_net $net] }
    set source "undriven"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst]} {
            set input [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set input [[$inst findITerm CLK] getNet]
        } else {
            set source "driven by $master"
            break
        }
        set source [expr {$input eq "NULL" ? "open input of [$inst getName]" : [net_source $input]}]
    }
    dict set ::clock_of_net $net $source
    return $source
}

proc pin_source {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "open" : [net_source $net]}]
}

if {![info exists ::env(CHECK_CHAINS)] || $::env(CHECK_CHAINS)} {
    set scan_flops {}
    set plain_flops 0
    set latches {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { lappend scan_flops $inst }
        if {[is_plain_flop $inst]} { incr plain_flops }
        if {[is_latch $inst]} { lappend latches $inst }
    }

    # Open scan pins and the enable
    set open_pins 0
    set wrong_enable {}
    foreach flop $scan_flops {
        foreach pin {SCD SCE} {
            if {[[$flop findITerm $pin] getNet] eq "NULL"} { incr open_pins }
        }
        set enable [pin_source $flop SCE]
        if {$enable ne "open" && $enable ne "scan_en"} { lappend wrong_enable "[$flop getName]/SCE: $enable" }
    }
    result "open scan pins" "$open_pins of [expr {2 * [llength $scan_flops]}]" 0 [verdict [expr {!$open_pins}]]
    result "scan enable from scan_en" "[llength $wrong_enable] SCE pins elsewhere" 0 \
        [verdict [expr {![llength $wrong_enable]}]]
    foreach problem [lrange $wrong_enable 0 9] { puts "  $problem" }

    # Chains from scan_in[k] to scan_out[k]
    set visits {}
    set chain_faults {}
    set lengths {}
    set lockups {}
    set lockup_faults {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set bterm [$block findBTerm scan_in\[$k\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend chain_faults "scan_in\[$k\] missing or open"
            lappend lengths 0
            continue
        }
        set net [$bterm getNet]
        set length 0
        set domain ""
        set after_latch ""
        set end ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end [expr {[llength $loads] ? "a fork after flip-flop $length" : "an open link after flip-flop $length"}]
                break
            }
            lassign [lindex $loads 0] kind element
            if {$kind eq "port"} {
                set end $element
                break
            }
            if {[dict exists $visits $element]} {
                dict lappend visits $element $k
                set end "[$element getName] reached again"
                break
            }
            dict lappend visits $element $k
            if {$kind eq "latch"} {
                lappend lockups $element
                set after_latch [pin_source $element GATE_N]
                if {$after_latch ne $domain} {
                    lappend lockup_faults "[$element getName] on $after_latch behind a $domain flip-flop"
                }
                set net [[$element findITerm Q] getNet]
            } else {
                incr length
                set clock [pin_source $element CLK]
                if {$domain ne "" && $clock ne $domain && $after_latch eq ""} {
                    lappend lockup_faults "chain $k changes from $domain to $clock at [$element getName] without a latch"
                } elseif {$after_latch ne "" && $clock eq $after_latch} {
                    lappend lockup_faults "chain $k has a latch at no change of clock, before [$element getName]"
                }
                set domain $clock
                set after_latch ""
                set net [[$element findITerm Q] getNet]
            }
            if {$net eq "NULL"} {
                set end "open output of [$element getName]"
                break
            }
        }
        if {$end ne "scan_out\[$k\]"} { lappend chain_faults "chain $k ends at $end" }
        lappend lengths $length
    }
    result "scan chains" "[expr {$chain_count - [llength $chain_faults]}] of $chain_count whole" \
        "8, in\[k\] to out\[k\]" [verdict [expr {![llength $chain_faults]}]]
    foreach problem $chain_faults { puts "  $problem" }

    # Every scan flip-flop on exactly one chain
    set off_chain 0
    set on_several 0
    foreach flop $scan_flops {
        if {![dict exists $visits $flop]} {
            incr off_chain
        } elseif {[llength [dict get $visits $flop]] > 1} {
            incr on_several
        }
    }
    result "flip-flops on one chain" \
        "[expr {[llength $scan_flops] - $off_chain - $on_several}] of [expr {[llength $scan_flops] + $plain_flops}]" \
        "every flip-flop" [verdict [expr {!$off_chain && !$on_several && !$plain_flops}]]
    if {$off_chain}   { puts "  $off_chain scan flip-flops on no chain" }
    if {$on_several}  { puts "  $on_several scan flip-flops reached twice" }
    if {$plain_flops} { puts "  $plain_flops flip-flops without scan" }

    # The stitch stage cuts chains that differ by one flip-flop at most.
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    result "chain lengths" "$shortest to $longest" "at most 1 apart" \
        [verdict [expr {$longest - $shortest <= 1 && $shortest > 0}]]

    # One lockup latch, where the one mixed chain goes from clk to axi_clk
    if {[llength $lockups] != 1 || [llength $latches] != 1} {
        lappend lockup_faults "[llength $lockups] latches on the chains, [llength $latches] in the design"
    }
    result "lockup latch" "[llength $lockups] on the chains" "1, at clock change" \
        [verdict [expr {![llength $lockup_faults]}]]
    foreach problem [lrange $lockup_faults 0 9] { puts "  $problem" }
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
# The plan's rule counts the core less the macros and the part of the
# keep-out inside it.
set core       [$block getCoreArea]
set core_x0    [um [$core xMin]]
set core_y0    [um [$core yMin]]
set core_x1    [um [$core xMax]]
set core_y1    [um [$core yMax]]
set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_in [expr {max($keepout_size - $core_x0, 0.0) * max($keepout_size - $core_y0, 0.0)}]
set free_area  [expr {$core_area - $macro_area - $keepout_in}]
result "utilization" [format "%.1f%%" [expr {100.0 * $cell_total / $free_area}]] "" report

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# RTL freeze fixed the outline at 51% of the routed base's standard-cell
# area. The outline is cut on the site grid, so it holds that figure to
# half a point.
set frozen_cell_area 566055.0
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set aspect      [expr {$die_width / $die_height}]
set frozen_util [expr {100.0 * $frozen_cell_area / $free_area}]
result "die aspect ratio" [format "%.3f : 1" $aspect] "1.40 +- 0.05" \
    [verdict [expr {abs($aspect - 1.4) <= 0.05}]]
result "outline utilization at freeze" [format "%.2f%%" $frozen_util] "51% +- 0.5" \
    [verdict [expr {abs($frozen_util - 51.0) <= 0.5}]]

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

proc bbox_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Stage channels lie between the two line buffers of a tile. A stage's
# placement region is its channel and the half of the spine beside it.
set tiles {}
set channels {}
dict for {stage pair} $stages {
    if {[llength $pair] != 2} continue
    lassign [lsort -real -index 0 [lmap inst $pair { bbox_um $inst }]] west east
    dict set tiles $stage [list [lindex $west 0] [lindex $west 1] [lindex $east 2] [lindex $west 3]]
    dict set channels $stage [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}
set tile_bottoms [lsort -unique -real [lmap {stage box} $tiles { lindex $box 1 }]]
if {[llength $tile_bottoms] != 2} {
    result "tile rows" [llength $tile_bottoms] 2 FAIL
    print_results
    exit 1
}
lassign $tile_bottoms bottom_y top_y
set spine_y0 [tcl::mathfunc::max {*}[lmap {stage box} $tiles { expr {[lindex $box 1] == $bottom_y ? [lindex $box 3] : $bottom_y} }]]
set spine_y1 $top_y
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0}]

set regions {}
set stage_regions {}
dict for {stage box} $channels {
    lassign $box x0 y0 x1 y1
    set name "stage [expr {$stage + 1}]"
    if {$y0 == $top_y} {
        dict set regions "$name channel" $box
        dict set regions "$name spine" [list $x0 $spine_mid $x1 $spine_y1]
    } else {
        dict set regions "$name channel" $box
        dict set regions "$name spine" [list $x0 $spine_y0 $x1 $spine_mid]
    }
    lappend stage_regions $name
}

# Table tile: a channel inside each macro pair, the room east of the pairs
# and the gap between them
if {[llength $tables] == 2 && [llength $statistics] == 2} {
    lassign [lsort -real -index 1 [lmap inst $tables { bbox_um $inst }]] lt0 lt1
    lassign [lsort -real -index 1 [lmap inst $statistics { bbox_um $inst }]] st0 st1
    set tile_x0 [lindex $lt0 0]
    set tile_x1 $core_x1
    dict for {stage box} $tiles {
        if {[lindex $box 1] == $top_y && [lindex $box 0] > $tile_x0} { set tile_x1 [expr {min($tile_x1, [lindex $box 0])}] }
    }
    dict set regions "table channel"      [list $tile_x0 [lindex $lt0 3] $tile_x1 [lindex $lt1 1]]
    dict set regions "statistics channel" [list $tile_x0 [lindex $st0 3] $tile_x1 [lindex $st1 1]]
    dict set regions "east of tables"     [list [lindex $lt0 2] [lindex $lt0 1] $tile_x1 [lindex $lt0 3]]
    dict set regions "east of lt1"        [list [lindex $lt1 2] [lindex $lt1 1] $tile_x1 [lindex $lt1 3]]
    dict set regions "table gap"          [list $tile_x0 [lindex $lt1 3] $tile_x1 [lindex $st0 1]]
    dict set regions "passage"            [list [lindex $st0 2] [lindex $st0 1] $tile_x1 [lindex $st1 3]]
}

# The rest of the spine, the input region above the keep-out and the
# gaps between tiles
set spine_parts {}
dict for {name box} $regions {
    if {[string match "* spine" $name]} { lappend spine_parts $box }
}
dict set regions "spine, elsewhere" [list $core_x0 $spine_y0 $core_x1 $spine_y1]
set first_bottom [tcl::mathfunc::min {*}[lmap {stage box} $tiles { expr {[lindex $box 1] == $bottom_y ? [lindex $box 0] : $core_x1} }]]
dict set regions "input region" [list $core_x0 $keepout_size $first_bottom $spine_y0]
dict set regions "gaps between tiles" [list $core_x0 $core_y0 $core_x1 $core_y1]

proc region_of {x y} {
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
    }
    return ""
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

set region_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [bbox_um $inst]
    set name [region_of [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    dict set region_cells $name [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] + [cell_area $inst] : [cell_area $inst]}]
}

# Free area of a region: its box less the macros and the keep-out in it and
# less the regions listed before it, since region_of takes the first match.
set macro_boxes [lmap inst $macros { bbox_um $inst }]
lappend macro_boxes [list 0.0 0.0 $keepout_size $keepout_size]
set claimed {}
set region_area {}
dict for {name box} $regions {
    set area [overlap_area $box [list $core_x0 $core_y0 $core_x1 $core_y1]]
    foreach other [concat $macro_boxes $claimed] { set area [expr {$area - [overlap_area $box $other]}] }
    dict set region_area $name [expr {max($area, 0.0)}]
    lappend claimed $box
}
# The last region takes what the others leave of the free area.
set others [tcl::mathop::+ 0.0 {*}[lrange [dict values $region_area] 0 end-1]]
dict set region_area "gaps between tiles" [expr {max($free_area - $others, 0.0)}]

proc region_density {name {added 0.0}} {
    set used [expr {[dict exists $::region_cells $name] ? [dict get $::region_cells $name] : 0.0}]
    set area [dict get $::region_area $name]
    return [expr {$area > 0 ? 100.0 * ($used + $added) / $area : 0.0}]
}

# Each stage's placement region holds its share of the final revision too,
# and must stay at or below the channel budget with it.
set stage_limit  65.0
set final_share  [expr {[info exists ::env(CHECK_FINAL_SHARE)] ? $::env(CHECK_FINAL_SHARE) : 7600.0}]
foreach name $stage_regions {
    set used 0.0
    set area 0.0
    foreach part [list "$name channel" "$name spine"] {
        set used [expr {$used + ([dict exists $region_cells $part] ? [dict get $region_cells $part] : 0.0)}]
        set area [expr {$area + [dict get $region_area $part]}]
    }
    set density [expr {100.0 * ($used + $final_share) / $area}]
    result "$name region (+[format %.0f $final_share] um2)" [format "%.1f%% of %.0f um2" $density $area] \
        "65% at most" [verdict [expr {$density <= $stage_limit}]]
}
dict for {name box} $regions {
    if {[string match "stage *" $name]} continue
    result "density $name" [format "%.1f%% of %.0f um2" [region_density $name] [dict get $region_area $name]] "" report
}

# --------------------------------------------------------------------------
# Comparison with the base
# --------------------------------------------------------------------------

# With CHECK_BASE set, the keep-out, the macros and the supply grid must
# equal those of the base's database, shape for shape, since [frozen] in
# sign-off compares only the outline and the pins.
proc keepout_shapes {target} {
    set shapes {}
    foreach blockage [$target getBlockages] {
        if {[$blockage isSoft]} continue
        lappend shapes [list placement {*}[box_of [$blockage getBBox]]]
    }
    foreach obstruction [$target getObstructions] {
        set box [$obstruction getBBox]
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
    return [lsort $shapes]
}

proc macro_places {target} {
    set places {}
    foreach inst [$target getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getOrigin]]
    }
    return [lsort $places]
}

proc grid_shapes {target net_name} {
    set net [$target findNet $net_name]
    if {$net eq "NULL"} { return {} }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer {*}[box_of $shape]]
        }
    }
    return [lsort $shapes]
}

# Items of one sorted list that the other lacks, each marked with the side
# that holds it
proc list_difference {base_items final_items} {
    set missing {}
    set i 0
    set j 0
    while {$i < [llength $base_items] || $j < [llength $final_items]} {
        set a [lindex $base_items $i]
        set b [lindex $final_items $j]
        if {$j >= [llength $final_items] || ($i < [llength $base_items] && [string compare $a $b] < 0)} {
            lappend missing "base only: $a"
            incr i
        } elseif {$i >= [llength $base_items] || [string compare $a $b] > 0} {
            lappend missing "final only: $b"
            incr j
        } else {
            incr i
            incr j
        }
    }
    return $missing
}

proc compare_with_base {check base_items final_items} {
    set differences [list_difference $base_items $final_items]
    set ok [expr {[llength $base_items] && ![llength $differences]}]
    set value [expr {[llength $differences] ? "[llength $differences] entries differ" :
                     "[llength $final_items] equal"}]
    result $check $value "as base" [verdict $ok]
    foreach line [lrange $differences 0 9] { puts "  $line" }
    if {[llength $differences] > 10} { puts "  ... [expr {[llength $differences] - 10}] more" }
}

if {[info exists ::env(CHECK_BASE)]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(CHECK_BASE)
    set base [[$base_db getChip] getBlock]
    puts "Base database $::env(CHECK_BASE)"

    if {[$base getDbUnitsPerMicron] != $dbu} {
        result "base database units" $dbu [$base getDbUnitsPerMicron] FAIL
    }
    compare_with_base "base keep-out" [keepout_shapes $base] [keepout_shapes $block]
    compare_with_base "base macros" [macro_places $base] [macro_places $block]
    foreach net {VDD VSS} {
        compare_with_base "base grid $net" [grid_shapes $base $net] [grid_shapes $block $net]
    }
}

print_results
exit [expr {$failures ? 1 : 0}]

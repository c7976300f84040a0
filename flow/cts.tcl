# ==========================================================================
# cts.tcl : clock trees, tree balance and timing repair
# ==========================================================================

source flow/settings.tcl
source flow/clock_tree.tcl
read_stage place
read_constraints

set_dont_use $dont_use_cells
set_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them apart
# from the registers beside their pins. Their clock pins leave the net here
# and join a leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        lappend sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "SRAM clock pins set aside: [llength $sram_clock_pins]"

# --------------------------------------------------------------------------
# Clock tree synthesis
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks at most. Buffers every 300 um on the trunk gave about 0.7 ns
# less insertion delay than every 100 um. Dummy loads would leave buffers with
# open outputs in the netlist.
set cluster_size      8
set cluster_diameter  100
set buffer_distance   300
set tree_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_buffer       sg13g2_buf_16

clock_tree_synthesis \
    -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets

# The tree's root stands at the centre of its sinks, far from the clock pins
# in the middle of the north edge, and the port net to it ran 1.4 mm without
# a buffer (0.66 ns of slew at the slow corner, r09 review).
set clock_wire_limit 250
repair_clock_nets -max_wire_length $clock_wire_limit

# --------------------------------------------------------------------------
# Clock gate outputs
# --------------------------------------------------------------------------

# A gated tree's root stands at the centre of its registers. The statistics
# gate (sg13g2_slgcp_1, the only size) drove its root 285 um away, which cost
# 0.53 ns at the slow corner on routed estimates (trial of r14). A gate
# whose loads lie farther than the limit drives a strong buffer beside it.
set trunk_master    [[ord::get_db] findMaster sg13g2_buf_16]
set gate_load_limit 25.0
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    lassign [$output getAvgXY] found gate_x gate_y
    set far 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_load_limit * $dbu} { set far 1 }
    }
    if {!$far} continue

    set buffer [odb::dbInst_create $block $trunk_master clkbuf_gate_$gate_buffers]
    set gated  [odb::dbNet_create $block clknet_gate_$gate_buffers]
    $gated setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $gated
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gated
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
    puts "  [$inst getName] drives clkbuf_gate_[expr {$gate_buffers - 1}]"
}
puts "Clock gate output buffers: $gate_buffers"

# --------------------------------------------------------------------------
# SRAM clock pins on register leaves
# --------------------------------------------------------------------------

# Net that a leaf's tree grows from: the clock port's net or a gate output.
proc tree_origin {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc sink_count {net} { return [expr {[llength [$net getITerms]] - 1}] }

set max_fanout 8
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [is_tree_cell [$iterm getInst]]} { set leaf 0; break }
    }
    if {$leaf} { dict lappend leaves [[tree_origin $net] getName] $net }
}

proc attach_to_leaf {iterm origin} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net [dict get $::leaves [$origin getName]] {
        if {[sink_count $net] >= $::max_fanout} continue
        lassign [[[driver_of $net] getInst] getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no leaf of [$origin getName] has room for [[$iterm getInst] getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $best
    puts [format "  %-44s %-6s on %-28s %6.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_gap / double($::dbu)}]]
}

# An SRAM's clock pins sit mid-way along its pin edge, a few hundred microns
# from the nearest leaf with room, and such a wire made its leaf's registers
# 0.7 ns late (r05). Each macro gets a leaf buffer of its own instead, beside
# its pins and driven from the parent of the nearest leaf, so its pins see
# the same depth of tree as the registers.
# The macros are taken in database order. Sorting their object handles,
# which carry memory addresses, numbered the leaf nets differently from one
# run to the next (release 1.0), and the router then took another path.
set sram_insts {}
foreach entry $sram_clock_pins {
    set inst [[lindex $entry 0] getInst]
    if {$inst ni $sram_insts} { lappend sram_insts $inst }
}
set sram_buffers 0
foreach inst $sram_insts {
    set pins {}
    foreach entry $sram_clock_pins {
        if {[[lindex $entry 0] getInst] eq $inst} {
            lappend pins [lindex $entry 0]
            set origin [lindex $entry 1]
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach net [dict get $leaves [$origin getName]] {
        set leaf_buffer [[driver_of $net] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[sink_count $parent] >= $max_fanout} continue
        lassign [$leaf_buffer getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf_buffer
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no leaf parent of [$origin getName] has room for [$inst getName]" }

    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$sram_buffers]
    set net    [odb::dbNet_create $block clknet_sram_$sram_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    puts [format "  %-44s on %-28s parent %6.1f um away" [$inst getName] [$net getName] \
        [expr {$best_gap / double($dbu)}]]
}
puts "SRAM leaf buffers: $sram_buffers"

# --------------------------------------------------------------------------
# Registers on trunk nets
# --------------------------------------------------------------------------

# The builder leaves a few registers on trunk nets, where a wire of several
# hundred microns reaches them from a buffer that drives other buffers (r04:
# 229 ps of slew at one such pin). Each goes to the nearest leaf instead.
set stray_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    set trunk 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set trunk 1
        } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {!$trunk} continue
    foreach iterm $registers { lappend stray_pins [list $iterm [tree_origin $net]] }
}
puts "Registers on trunk nets: [llength $stray_pins]"
foreach entry $stray_pins {
    lassign $entry iterm origin
    attach_to_leaf $iterm $origin
}

# --------------------------------------------------------------------------
# Tree fanout
# --------------------------------------------------------------------------

# The builder gives a small tree's root more than eight loads (16 on
# axi_clk). Such a net's loads are split by position into groups of eight at
# most, each behind a buffer like the driver, so every load gains the same
# stage.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads] <= $max_fanout} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set master [[[$driver getInst] getMaster] getName]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / double($dbu)}]
        insert_buffer -buffer_cell $master -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
            -location [list $x $y] -buffer_name clkbuf_split_ -net_name clknet_split_
    }
    puts "Split [$net getName]: [llength $loads] loads in $groups groups"
}

# --------------------------------------------------------------------------
# Trunk buffers
# --------------------------------------------------------------------------

# The builder and its wire repair put buf_2 and buf_4 on trunk nets of a few
# hundred microns, where each took 0.2 to 0.3 ns at the slow corner (r13).
# Every buffer that drives another tree cell becomes the strongest one.

set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getMaster] eq $trunk_master} continue
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [is_tree_cell [$iterm getInst]]} {
            $inst swapMaster $trunk_master
            incr upsized
            break
        }
    }
}
puts "Trunk buffers made sg13g2_buf_16: $upsized"

# --------------------------------------------------------------------------
# Tree balance
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_figures

balance_tree clkbuf_skew_ {estimate_parasitics -placement}
global_connect
estimate_parasitics -placement

# Port budgets count from the built trees.
read_constraints
estimate_parasitics -placement
report_clock_figures

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

report_stage_timing "CTS, before repair"

# Hold repair may use up to 40% more cells, because every timed SRAM input
# needs about 1 ns of hold at the slow corner.
set slew_margin  20
set setup_margin 0.1
set hold_margin  0.05

repair_design -slew_margin $slew_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 40 -verbose

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------

# Legalizing moves hold buffers off the crowded SRAM pin rows, and the few
# hold misses that this leaves are repaired once more.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 40 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_figures
report_stage_timing "CTS"
report_cell_kinds
report_design_area

write_stage cts

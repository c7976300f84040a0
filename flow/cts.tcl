# ==========================================================================
# cts.tcl : clock trees, tree balance and timing repair
# ==========================================================================

source flow/settings.tcl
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
# SRAM clock pins on register leaves
# --------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The delay cells that balance axi_clk sit at its root and count as tree
# buffers, so that its leaves still trace back to the port.
proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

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
        if {$iterm ne $driver && [is_tree_buffer [$iterm getInst]]} { set leaf 0; break }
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
set sram_buffers 0
foreach inst [lsort -unique [lmap entry $sram_clock_pins { [lindex $entry 0] getInst }]] {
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
        if {[is_tree_buffer $inst]} {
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
# Tree balance
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The axi_clk tree reaches 63 registers and comes out some 1.8 ns shorter
# than the clk tree, whose gated branches set its depth. Delay cells and then
# buffers are put at its root until the two means at the slow corner lie
# within the window, so the synchronous paths between them see no skew.
set balance_window 0.05
set coarse_step    0.5
set axi_pin        [$block findBTerm axi_clk]
set axi_box        [[lindex [$axi_pin getBPins] 0] getBBox]
set axi_location   [list [expr {([$axi_box xMin] + [$axi_box xMax]) / 2.0 / $dbu}] \
                         [expr {([$axi_box yMin] + [$axi_box yMax]) / 2.0 / $dbu - 20.0}]]
set balance_cells  0

while {1} {
    set clk_latency [mean_clock_arrival clk slow]
    set axi_latency [mean_clock_arrival axi_clk slow]
    set shortfall   [expr {$clk_latency - $axi_latency}]
    puts [format "Balance: clk %.3f ns, axi_clk %.3f ns" $clk_latency $axi_latency]
    if {$shortfall <= $balance_window} break
    set cell [expr {$shortfall > $coarse_step ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
    insert_buffer -net [[$axi_pin getNet] getName] -buffer_cell $cell -location $axi_location \
        -buffer_name axi_clk_balance_ -net_name axi_clk_balance_net_
    incr balance_cells
    estimate_parasitics -placement
}
puts "Balance cells on axi_clk: $balance_cells"

# --------------------------------------------------------------------------
# Port registers near the mean arrival
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the registers, so a register
# on a port path that lies far from the mean takes the difference out of its
# port's budget, and sign-off bounds it (r05: a chain's last register 0.72 ns
# late). Each such register moves to the nearest leaf of its own tree whose
# registers lie near the mean.
set port_window 0.25
set quiet_ports {clk axi_clk rst_n axi_rst_n scan_en test_mode}

proc is_register {inst} { return [string match sg13g2_*df* [[$inst getMaster] getName]] }

# Registers reached from a net through combinational cells, forward to the
# loads or backward to the drivers.
proc registers_from {net direction} {
    set found {}
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[is_register $inst]} { dict set found [$inst getName] $inst; continue }
                if {[[$inst getMaster] isBlock]} continue
                foreach other [$inst getITerms] {
                    if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $quiet_ports || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set port_registers [dict merge $port_registers [registers_from [$bterm getNet] $direction]]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_arrival {}
set leaf_times {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners slow]]
        set iterm [sta::sta_to_db_pin $pin]
        dict set register_arrival [[$iterm getInst] getName] [list $clock $time]
        dict lappend leaf_times [[$iterm getNet] getName] $time
    }
}
set leaf_arrival [dict map {name times} $leaf_times { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
set means {}
foreach clock {clk axi_clk} { dict set means $clock [mean_clock_arrival $clock slow] }

set moved 0
dict for {name inst} $port_registers {
    if {![dict exists $register_arrival $name]} continue
    lassign [dict get $register_arrival $name] clock time
    set mean [dict get $means $clock]
    if {abs($time - $mean) <= $port_window} continue
    set iterm  [$inst findITerm CLK]
    set origin [tree_origin [$iterm getNet]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net [dict get $leaves [$origin getName]] {
        if {[sink_count $net] >= $max_fanout} continue
        if {![dict exists $leaf_arrival [$net getName]]} continue
        if {abs([dict get $leaf_arrival [$net getName]] - $mean) > $port_window} continue
        lassign [[[driver_of $net] getInst] getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        puts [format "  %-44s %.3f ns, mean %.3f ns: no leaf of its tree near the mean" $name $time $mean]
        continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "  %-44s %.3f ns to %-28s %.3f ns, %6.1f um away" $name $time [$best getName] \
        [dict get $leaf_arrival [$best getName]] [expr {$best_gap / double($dbu)}]]
}
puts "Port registers: [dict size $port_registers], moved nearer the mean: $moved"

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

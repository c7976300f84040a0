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
# Tree placement
# --------------------------------------------------------------------------

# The wire repair puts repeaters along the straight path of a net, and the
# builder puts a tree's root at the centre of its sinks, and many of these
# stood on a macro. Legalized only with the hold cells after repair, 87 tree
# cells moved more than 100 um to the macros' edges, which took the
# estimated skew from 0.27 to 0.81 ns within this stage (trial of release
# 1.1). The tree is therefore legalized before the gate buffers are chosen
# and again before it is balanced.
detailed_placement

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
# Register leaves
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
        set load_pins {}
        foreach load $group {
            set load_pin [get_pins -quiet [lindex $load 2]]
            if {[llength $load_pin] != 1} { error "clock net [$net getName]: no timing pin [lindex $load 2]" }
            lappend load_pins $load_pin
        }
        insert_buffer -buffer_cell $master -load_pins $load_pins \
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

# Gate buffers, split buffers and the registers moved above change the
# tree's cells once more.
detailed_placement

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

# --------------------------------------------------------------------------
# SRAM clock leaves
# --------------------------------------------------------------------------

# The SRAM views want about 1.0 ns of hold on the data and 0.85 ns on the
# address at the slow corner, and accept either up to 0.9 ns after the
# edge. On leaves level with the registers, 720 of release 1.0.1's 1,478 hold
# cells sat on SRAM inputs, while the line-buffer reads were its closest
# paths to the macros (0.49 ns). Each macro is therefore clocked ahead of the
# registers' mean arrival by the lead below, from the net of its own tree
# whose arrival fits best, through a buffer beside that net.
set sram_lead        0.6
set sram_leaf_delay  0.12
set sram_window      0.15
set sram_master      [[ord::get_db] findMaster sg13g2_buf_16]

read_constraints
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set sram_target   [expr {$register_mean - $sram_lead - $sram_leaf_delay}]
puts [format "SRAM leaves: registers' mean %.3f ns, tap arrival %.3f ns at the slow corner" \
    $register_mean $sram_target]

proc output_arrival {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0.0 }
    set inst [$driver getInst]
    set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times { return [sta::time_sta_ui [dict get $corners slow]] }
    error "no clock arrival at [$inst getName]"
}

proc nearest_pin {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $pin_x $pin_y] }
    }
    return $best
}

# Candidate taps of each origin: tree nets with room for one more load
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [sink_count $net] >= $max_fanout} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_tree_buffer [$driver getInst]] && ![is_clock_gate [$driver getInst]]} continue
    dict lappend taps [[tree_origin $net] getName] [list $net [output_arrival $net]]
}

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

    # Nearest tap inside the window below the target, else the latest one
    # before it
    set best ""
    set latest ""
    foreach tap [dict get $taps [$origin getName]] {
        lassign $tap net arrival
        if {[sink_count $net] >= $max_fanout || $arrival > $sram_target} continue
        lassign [nearest_pin $net $pin_x $pin_y] gap tap_x tap_y
        if {$gap eq ""} continue
        if {$arrival >= $sram_target - $sram_window && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $net $gap $tap_x $tap_y $arrival]
        }
        if {$latest eq "" || $arrival > [lindex $latest 4]} { set latest [list $net $gap $tap_x $tap_y $arrival] }
    }
    if {$best eq ""} { set best $latest }
    if {$best eq ""} { error "no tap of [$origin getName] for [$inst getName]" }
    lassign $best parent gap tap_x tap_y arrival

    set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$sram_buffers]
    set net    [odb::dbNet_create $block clknet_sram_$sram_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    puts [format "  %-44s from %-36s %6.3f ns, %6.1f um away" [$inst getName] [$parent getName] \
        $arrival [expr {$gap / double($dbu)}]]
}
puts "SRAM leaf buffers: $sram_buffers"
global_connect

# --------------------------------------------------------------------------
# Scan order by clock leaf
# --------------------------------------------------------------------------

# Chains are stitched along a curve before the tree exists, and 2,580 of
# release 1.0.1's 4,797 links joined flip-flops on different leaves. Shift
# paths have no logic, so every link into a later leaf needed hold cells
# (415 of 1,478). Each chain keeps its flip-flops, ports and lockup latch.
# Its flip-flops are grouped by leaf, and the groups are visited nearest
# first, with a penalty on a group that the clock reaches later than the
# one before. A direct Q to D link, such as a synchronizer pair, stays one
# unit.
set scan_skew_allowance 0.04
set scan_skew_penalty   5000.0

proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times { return [sta::time_sta_ui [dict get $corners slow]] }
    return 0.0
}

proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} { return $inst }
        if {[string match scan_out_buffer_* [$inst getName]]} { return $inst }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_kind $inst] eq "repair-buffer"} {
            set next [scan_successor [[$inst findITerm X] getNet]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

# Whether a clock gate drives a flip-flop's clock, through the tree's
# buffers and delay cells
proc behind_clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} { return 1 }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { error "clock path of [$flop getName] stops at [$driver getName]" }
        set net $input
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc gap {a b} { return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] }

set scan_order {}
set scan_fixed {}
set moved_links 0
for {set chain 0} {[$block findInst scan_in_buffer_$chain] ne "NULL"} {incr chain} {
    set head [$block findInst scan_in_buffer_$chain]
    set head_net [[$head findITerm X] getNet]

    # Chain as built
    set flops {}
    set tail ""
    set next [scan_successor $head_net]
    while {$next ne "" && ![string match scan_out_buffer_* [$next getName]]} {
        if {[string match scan_lockup_* [$next getName]]} { set tail $next; break }
        lappend flops $next
        set next [scan_successor [[$next findITerm Q] getNet]]
    }
    if {$next eq ""} { error "scan chain $chain ends without its output" }

    # The flip-flop ahead of a lockup latch clocks it and stays last
    set fixed_last ""
    if {$tail ne ""} { set fixed_last [lindex $flops end]; set flops [lrange $flops 0 end-1] }

    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set unit [list $flop]
        while {$index + 1 < [llength $flops]} {
            set follower [lindex $flops [expr {$index + 1}]]
            if {[[$follower findITerm D] getNet] ne [[[lindex $unit end] findITerm Q] getNet]} break
            lappend unit $follower
            incr index
        }
        lappend units $unit
    }

    set groups {}
    foreach unit $units {
        dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set arrivals {}
    dict for {leaf members} $groups {
        dict set arrivals $leaf [pin_arrival [[lindex $members 0 0] findITerm CLK]]
    }

    # Groups nearest first, each entered at its nearest unit
    set position [location $head]
    set arrival  ""
    set order {}
    while {[dict size $groups]} {
        set best ""
        dict for {leaf members} $groups {
            foreach unit $members {
                set cost [gap $position [location [lindex $unit 0]]]
                if {$arrival ne ""} {
                    set late [expr {[dict get $arrivals $leaf] - $arrival - $scan_skew_allowance}]
                    if {$late > 0} { set cost [expr {$cost + $late * $scan_skew_penalty * $dbu}] }
                }
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $leaf] }
            }
        }
        set leaf [lindex $best 1]
        set members [dict get $groups $leaf]
        dict unset groups $leaf
        while {[llength $members]} {
            set nearest 0
            for {set index 1} {$index < [llength $members]} {incr index} {
                if {[gap $position [location [lindex $members $index 0]]] <
                    [gap $position [location [lindex $members $nearest 0]]]} { set nearest $index }
            }
            set unit [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order {*}$unit
            set position [location [lindex $unit end]]
        }
        set arrival [dict get $arrivals $leaf]
    }
    # Chain ends
    # The order runs towards later leaves, so a chain would end on the
    # latest one, and its last flip-flop drives scan_out. The statistics
    # tree's leaves came 0.53 ns after the mean of the port registers on
    # the routed final revision (run r36), against a window of 0.5 ns,
    # though the tree's estimate here put them near the others. The first
    # and the last place therefore go to single flip-flops of the free
    # tree, which holds the other port registers, whose leaves lie near the
    # chain's median arrival, each near its own port, with the same penalty
    # per ns as above. The chain with the lockup latch ends on its axi_clk
    # part and keeps its last place.
    set singles {}
    foreach unit $units {
        if {[llength $unit] == 1 && ![behind_clock_gate [lindex $unit 0]]} { lappend singles [lindex $unit 0] }
    }
    if {![llength $singles]} { error "scan chain $chain has no flip-flop of the free tree for its ends" }
    set times [lsort -real [lmap unit $units { dict get $arrivals [[[lindex $unit 0] findITerm CLK] getNet] }]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set ends {}
    if {$tail eq ""} { lappend ends end [location [$block findInst scan_out_buffer_$chain]] }
    lappend ends start [location $head]
    set scan_ends {}
    foreach {place port} $ends {
        set best ""
        foreach flop $singles {
            if {$flop in [dict values $scan_ends]} continue
            set late [expr {abs([dict get $arrivals [[$flop findITerm CLK] getNet]] - $median)}]
            set cost [expr {[gap $port [location $flop]] + $late * $scan_skew_penalty * $dbu}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $flop] }
        }
        set flop [lindex $best 1]
        dict set scan_ends $place $flop
        set index [lsearch -exact $order $flop]
        set order [lreplace $order $index $index]
        if {$place eq "end"} { lappend order $flop } else { set order [linsert $order 0 $flop] }
    }
    if {$fixed_last ne ""} { lappend order $fixed_last }

    # Stitch again
    set previous $head_net
    foreach flop $order {
        set scan_input [$flop findITerm SCD]
        if {[$scan_input getNet] ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
            incr moved_links
        }
        set previous [[$flop findITerm Q] getNet]
    }
    if {$tail eq ""} {
        set output [[$block findInst scan_out_buffer_$chain] findITerm A]
        if {[$output getNet] ne $previous} {
            $output disconnect
            $output connect $previous
        }
    }
    dict set scan_order $chain $order
    dict set scan_fixed $chain $fixed_last
    puts [format "Chain %d: %4d flip-flops in %3d leaf groups, median leaf %.3f ns" $chain [llength $order] \
        [llength [dict keys $arrivals]] $median]
    dict for {place flop} $scan_ends {
        puts [format "  %-5s %-50s leaf %.3f ns" $place [$flop getName] [dict get $arrivals [[$flop findITerm CLK] getNet]]]
    }
}
puts "Scan links moved: $moved_links"

# Repair buffers that drove only an old link are removed.
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] ne "repair-buffer"} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        incr removed
        incr dropped
    }
}
puts "Repair buffers left without a load: $dropped removed"

# The chain file takes the stitch stage's rows behind the reordered part, the
# lockup latch and the axi_clk flip-flops among them, from that stage's own
# file.
set file [open $build_dir/scan_chains_stitch.tsv]
set header [gets $file]
set kept {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position
    if {$position >= [llength [dict get $scan_order $chain]] - ([dict get $scan_fixed $chain] ne "")} {
        dict lappend kept $chain $line
    }
}
close $file
set file [open $build_dir/scan_chains.tsv.tmp w]
puts $file $header
dict for {chain order} $scan_order {
    if {[dict get $scan_fixed $chain] ne ""} { set order [lrange $order 0 end-1] }
    set position 0
    foreach flop $order {
        puts $file [join [list $chain $position [$flop getName] [[$flop getMaster] getName] clk] \t]
        incr position
    }
    if {[dict exists $kept $chain]} { puts $file [join [dict get $kept $chain] \n] }
}
close $file
file rename -force $build_dir/scan_chains.tsv.tmp $build_dir/scan_chains.tsv

# The delay cells, SRAM buffers and moved scan links are legalized next, and
# the tree is then locked, so that later legalizations move only logic.
detailed_placement
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} { [$driver getInst] setPlacementStatus LOCKED }
}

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

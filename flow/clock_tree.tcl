# ==========================================================================
# clock_tree.tcl : clock tree traversal and latency balance
# ==========================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Delay cells that balance the tree count as tree buffers, so that leaves
# behind them still trace back to their origin.
proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Clock gates count as tree cells: a net that drives one is no leaf.
proc is_clock_gate {inst} { return [string match sg13g2_*lgcp* [[$inst getMaster] getName]] }
proc is_tree_cell {inst} { return [expr {[is_tree_buffer $inst] || [is_clock_gate $inst]}] }

proc clock_input {inst} {
    if {[is_clock_gate $inst]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# --------------------------------------------------------------------------
# Latency balance
# --------------------------------------------------------------------------

# The tree builder balances gated against free branches coarsely. In r13 the
# free registers, which hold every port register, came 1 ns before the gated
# ones, against a window of 0.5 ns around the mean for the port registers.
# Each round finds, for every tree cell, the earliest margin of the sinks
# below it against a target arrival at the slow corner, and puts a delay cell
# at the input of the highest cells whose margin exceeds the tolerance.
# axi_clk, whose tree is far shorter, is balanced against the same target
# from its root.
set balance_quantile  0.9
set balance_tolerance 0.12
set balance_rounds    12

proc balance_target {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
    set times [lsort -real $times]
    return [lindex $times [expr {int($::balance_quantile * ([llength $times] - 1))}]]
}

proc delay_cell {margin} {
    if {$margin > 0.65} { return sg13g2_dlygate4sd3_1 }
    if {$margin > 0.35} { return sg13g2_dlygate4sd1_1 }
    return sg13g2_buf_2
}

proc balance_round {target prefix} {
    set block [ord::get_db_block]
    set margins {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set margin [expr {$target - [sta::time_sta_ui [dict get $corners slow]]}]
            set net [[sta::sta_to_db_pin $pin] getNet]
            while {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
                set inst [$driver getInst]
                set name [$inst getName]
                if {![dict exists $margins $name] || $margin < [dict get $margins $name]} {
                    dict set margins $name $margin
                }
                set net [[clock_input $inst] getNet]
            }
        }
    }

    set inserted 0
    dict for {name margin} $margins {
        if {$margin <= $::balance_tolerance} continue
        set inst   [$block findInst $name]
        set input  [clock_input $inst]
        set parent [$input getNet]
        set upper  [driver_of $parent]
        if {$upper ne "NULL" && [dict exists $margins [[$upper getInst] getName]] &&
            [dict get $margins [[$upper getInst] getName]] > $::balance_tolerance} continue

        set index 0
        while {[$block findInst $prefix$index] ne "NULL"} { incr index }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster [delay_cell $margin]] $prefix$index]
        set net  [odb::dbNet_create $block clknet_[string range $prefix 7 end]$index]
        $net setSigType CLOCK
        $input disconnect
        [$cell findITerm A] connect $parent
        [$cell findITerm X] connect $net
        $input connect $net
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr inserted
    }
    return $inserted
}

# Rounds until no cell qualifies. The caller's command re-reads parasitics
# after each round.
proc balance_tree {prefix parasitics} {
    set target [balance_target]
    puts [format "Balance target: %.3f ns at the slow corner" $target]
    set total 0
    for {set round 1} {$round <= $::balance_rounds} {incr round} {
        set inserted [balance_round $target $prefix]
        puts "Balance round $round: $inserted delay cells"
        if {!$inserted} break
        incr total $inserted
        {*}$parasitics
    }
    puts "Balance cells: $total"
    return $total
}

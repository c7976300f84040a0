# ==========================================================================
# stitch.tcl : eight scan chains stitched by placed location
# ==========================================================================

source flow/settings.tcl
read_stage global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  8
set port_buffer  sg13g2_buf_2
set lockup_latch sg13g2_dllrq_1

# --------------------------------------------------------------------------
# Netlist tracing
# --------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst pin} { return [[$inst findITerm $pin] getNet] }

# Clock port that reaches a clock pin, through clock gates and buffers.
proc clock_source {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        if {[string match *BTerm* $driver]} { return [$driver getName] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [input_of $inst CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [input_of $inst A]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Net behind the input buffer that buffer_ports gave a port.
proc buffered_net {port} {
    foreach iterm [[port_net $port] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "port $port has no input buffer"
}

# --------------------------------------------------------------------------
# Flip-flops, domains and synchronizers
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}

set domain_of {}
foreach flop $flops {
    dict set domain_of $flop [clock_source [input_of $flop CLK]]
}

# A synchronizer's first stage samples a reset port. Its scan successor must
# be its own second stage, because a first stage that fed any other pin or a
# scan output would fail the crossing check.
set next_stage {}
foreach port {rst_n axi_rst_n} {
    foreach iterm [[buffered_net $port] getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $flops $inst] < 0 || [[$iterm getMTerm] getName] ne "D"} continue
        set second {}
        foreach load [[input_of $inst Q] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $flops [$load getInst]] >= 0} {
                lappend second [$load getInst]
            }
        }
        if {[llength $second] != 1} { error "synchronizer [$inst getName] has [llength $second] second stages" }
        dict set next_stage $inst [lindex $second 0]
        puts "Synchronizer [$inst getName] -> [[lindex $second 0] getName]"
    }
}
if {[dict size $next_stage] != 2} { error "found [dict size $next_stage] synchronizers, not 2" }
set second_stages [dict values $next_stage]

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Flip-flops are sorted along a Hilbert curve over the die, so that each run
# of the order is a compact patch. A synchronizer pair is one unit.
set die        [$block getDieArea]
set curve_size 1024
set curve_step [expr {max([$die dx], [$die dy]) / double($curve_size)}]

proc hilbert_index {x y} {
    set n $::curve_size
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_index {inst} {
    set box [$inst getBBox]
    set x [expr {min($::curve_size - 1, int((([$box xMin] + [$box xMax]) / 2 - [$::die xMin]) / $::curve_step))}]
    set y [expr {min($::curve_size - 1, int((([$box yMin] + [$box yMax]) / 2 - [$::die yMin]) / $::curve_step))}]
    return [hilbert_index $x $y]
}

set units {clk {} axi_clk {}}
foreach flop $flops {
    if {$flop in $second_stages} continue
    set members [list $flop]
    if {[dict exists $next_stage $flop]} { lappend members [dict get $next_stage $flop] }
    dict lappend units [dict get $domain_of $flop] [list [curve_index $flop] $members]
}
foreach domain [dict keys $units] {
    dict set units $domain [lsort -integer -index 0 [dict get $units $domain]]
}
if {[dict size $units] != 2} { error "clock domains: [dict keys $units]" }

proc unit_flops {unit_list} {
    set count 0
    foreach unit $unit_list { incr count [llength [lindex $unit 1]] }
    return $count
}

set clk_units [dict get $units clk]
set axi_units [dict get $units axi_clk]
set flop_total [expr {[unit_flops $clk_units] + [unit_flops $axi_units]}]

# Chain lengths differ by one flip-flop at most.
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$flop_total / $chain_count + ($k < $flop_total % $chain_count)}]
}

# The axi_clk flip-flops end one chain, behind its only lockup latch. That
# chain is the one whose patch of the clk order ends nearest to them, and each
# part is turned so that the latch joins their near ends.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set axi_flops [unit_flops $axi_units]
set axi_first [lindex $axi_units 0 1 0]
set axi_last  [lindex $axi_units end 1 0]
set best_gap  ""
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set size [expr {[lindex $lengths $k] - $axi_flops}]
    set first [lindex $clk_units $start 1 0]
    set last  [lindex $clk_units [expr {min($start + $size, [llength $clk_units]) - 1}] 1 0]
    foreach {end axi_end} [list $first $axi_first $first $axi_last $last $axi_first $last $axi_last] {
        set gap [distance $end $axi_end]
        if {$best_gap eq "" || $gap < $best_gap} {
            set best_gap   $gap
            set axi_chain  $k
            set clk_turned [expr {$end eq $first}]
            set axi_turned [expr {$axi_end eq $axi_last}]
        }
    }
    incr start [lindex $lengths $k]
}
if {$axi_turned} { set axi_units [lreverse $axi_units] }
puts [format "axi_clk flip-flops end chain %d, %.0f um from its clk part" $axi_chain [expr {$best_gap / double($dbu)}]]

# Cut the clk order into chains of the given lengths. A pair that would
# overrun a chain waits for the next single flip-flop.
set chains {}
set pending $clk_units
for {set k 0} {$k < $chain_count} {incr k} {
    set room [expr {[lindex $lengths $k] - ($k == $axi_chain ? $axi_flops : 0)}]
    set chain {}
    while {$room > 0 && [llength $pending]} {
        set pick 0
        for {set i 0} {$i < [llength $pending]} {incr i} {
            if {[llength [lindex $pending $i 1]] <= $room} { set pick $i; break }
        }
        set unit [lindex $pending $pick]
        set pending [lreplace $pending $pick $pick]
        lappend chain $unit
        incr room -[llength [lindex $unit 1]]
    }
    if {$k == $axi_chain && $clk_turned} { set chain [lreverse $chain] }
    set flat {}
    foreach unit $chain { lappend flat {*}[lindex $unit 1] }
    lappend chains $flat
}
if {[llength $pending]} { error "[llength $pending] units left over" }

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc pin_location {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable [buffered_net scan_en]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set tie_high [[$inst findITerm L_HI] getNet]
        break
    }
}

set buffer_master [$db findMaster $port_buffer]
set latch_master  [$db findMaster $lockup_latch]

set order {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    # scan_in[k] through its input buffer to the first flip-flop
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
    [$buffer findITerm A] connect [port_net scan_in\[$k\]]
    set previous [odb::dbNet_create $block scan_in_buffered_$k]
    [$buffer findITerm X] connect $previous
    place_near $buffer {*}[pin_location scan_in\[$k\]]

    set elements $chain
    if {$k == $axi_chain} {
        lappend elements lockup
        foreach unit $axi_units { lappend elements {*}[lindex $unit 1] }
    }

    set position 0
    set last_flop ""
    foreach element $elements {
        if {$element eq "lockup"} {
            # Transparent while the launching clock is low, so the capturing
            # domain samples the value of the previous cycle.
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$k]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [input_of $last_flop CLK]
            [$latch findITerm RESET_B] connect $tie_high
            set previous [output_net $latch Q]
            set origin [$last_flop getLocation]
            place_near $latch {*}$origin
            lappend order [list $k $position [$latch getName] $lockup_latch [dict get $domain_of $last_flop]]
            continue
        }
        [$element findITerm SCD] connect $previous
        [$element findITerm SCE] connect $scan_enable
        set previous [output_net $element Q]
        set last_flop $element
        lappend order [list $k $position [$element getName] [[$element getMaster] getName] \
            [dict get $domain_of $element]]
        incr position
    }

    # Last flip-flop through an output buffer to scan_out[k], whose tie the
    # RTL left in place
    set bterm [$block findBTerm scan_out\[$k\]]
    $bterm disconnect
    set out_net [$block findNet scan_out\[$k\]]
    if {$out_net eq "NULL"} { set out_net [odb::dbNet_create $block scan_out\[$k\]] }
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_near $buffer {*}[pin_location scan_out\[$k\]]

    puts [format "Chain %d: %4d flip-flops, %s" $k $position \
        [expr {$k == $axi_chain ? "clk then axi_clk behind scan_lockup_$k" : "clk"}]]
}

global_connect

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# The clock stage stitches the chains again by clock leaf and writes
# scan_chains.tsv, which scan-sim and the hand-off read. This order goes to a
# file of its own, so that rerunning this stage alone cannot leave a chain
# file that differs from the clock stage's database.
set out [open $build_dir/scan_chains_stitch.tsv.tmp w]
puts $out [join {chain position instance cell clock} \t]
foreach row $order { puts $out [join $row \t] }
close $out
file rename -force $build_dir/scan_chains_stitch.tsv.tmp $build_dir/scan_chains_stitch.tsv

set open_pins 0
foreach flop $flops {
    foreach pin {SCD SCE} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { error "$open_pins scan pins left open" }

write_stage stitch

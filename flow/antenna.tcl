# ==========================================================================
# antenna.tcl : antenna repair rounds shared by routing and ECO
# ==========================================================================

# Violating nets and their violating gate pins, from the checker's report
proc antenna_violators {report} {
    check_antennas -report_file $report
    set violators {}
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
            dict set violators $net {}
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$net eq "" || $pin eq ""} { error "antenna report: violation outside a net and pin: $line" }
            if {$pin ni [dict get $violators $net]} { dict lappend violators $net $pin }
        }
    }
    close $file
    dict for {net pins} $violators {
        if {![llength $pins]} { error "antenna report: net $net without a violating pin" }
    }
    return $violators
}

# Placement status
# repair_antennas makes the gates of the nets it repairs FIRM and then
# PLACED, which unlocked three clock tree cells in r24's route stage, and
# the lock for split buffers below must not free what was fixed before it.
# Each cell's status is taken before either and put back afterwards. Cells
# added in between keep the status they were given.
proc placement_status {} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }
    return $status
}

proc restore_placement_status {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] ne [dict get $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
}

# Diode rounds
# A diode only helps where the router joins it to the gate below the layer
# that carries the long run. A net that is still over the limit after a
# round therefore loses its whole wire once it has its diodes, so that the
# next route starts it afresh, and later rounds place diodes with a 20%
# margin.
proc diode_rounds {rounds route_arguments report} {
    set previous {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set violators [antenna_violators $report]
        puts "Antenna round $round: [dict size $violators] violating nets"
        if {![dict size $violators]} { return {} }
        set margin [expr {$round == 1 ? 0 : 20}]
        set status [placement_status]
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $margin
        restore_placement_status $status
        set again 0
        foreach name [dict keys $violators] {
            if {![dict exists $previous $name]} continue
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr again
        }
        if {$again} { puts "  nets routed again from scratch: $again" }
        detailed_route {*}$route_arguments
        set previous $violators
    }
    return [antenna_violators $report]
}

# Split buffers
# A net that the diode rounds leave gets a buffer half-way between its
# driver and its violating gates, which halves the run that charges them.
proc split_antenna_nets {violators} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    dict for {name pins} $violators {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![llength $pins]} { error "antenna net $name has no driver or no violating pin" }
        lassign [$driver getAvgXY] found driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[$block findITerm $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
        insert_buffer -net [get_nets $name] -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_2 \
            -location [list $x $y] -buffer_name antenna_split_ -net_name antenna_split_net_
        puts [format "  %-24s split at (%.1f, %.1f) for %s" $name $x $y [join $pins " "]]
        incr count
    }
    return $count
}

# Only the new buffers move, and only their nets are routed again.
proc route_split_nets {violators route_arguments} {
    set block [ord::get_db_block]
    set status [placement_status]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    global_route -start_incremental -allow_congestion -congestion_report_file $::report_dir/congestion_antenna.rpt
    split_antenna_nets $violators
    detailed_placement
    restore_placement_status $status
    set touched {}
    foreach inst [$block getInsts] {
        if {[string match antenna_split_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/congestion_antenna.rpt
    detailed_route {*}$route_arguments
}

# Diode rounds, split buffers for what they leave, then two more diode
# rounds. The stage stops if any violation remains.
proc close_antennas {rounds route_arguments report} {
    set violators [diode_rounds $rounds $route_arguments $report]
    if {[dict size $violators]} {
        puts "Nets left by the diode rounds: [dict size $violators]"
        route_split_nets $violators $route_arguments
        set violators [diode_rounds 2 $route_arguments $report]
    }
    require_no_antennas $report
}

proc require_no_antennas {report} {
    set violators [antenna_violators $report]
    if {[dict size $violators]} {
        error "antenna violations remain on [dict size $violators] net(s): [join [lrange [dict keys $violators] 0 9] { }]"
    }
    puts "Antenna check: no violation"
}

# ==========================================================================
# antenna.tcl : antenna repair rounds shared by routing and ECO
# ==========================================================================

source flow/diode_strips.tcl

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

        # Names hold escaped brackets, which get_pins matches only one name
        # at a time. Given the whole list, it finds no pin and only warns.
        set load_pins {}
        foreach pin $pins {
            set load_pin [get_pins -quiet $pin]
            if {[llength $load_pin] != 1} { error "antenna net $name: no timing pin $pin" }
            lappend load_pins $load_pin
        }
        insert_buffer -net [get_nets $name] -load_pins $load_pins -buffer_cell sg13g2_buf_2 \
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

# Macro diodes
# check_antennas sees an SRAM only through its LEF, and the GDS holds more
# metal on its inputs than the LEF states (up to 41% of the limit on its
# own). A route that reaches a macro pin or a gate that a macro drives
# through a higher metal then charges that piece with no diffusion joined
# below it, which the kit's rules count and the router's check does not.
# Every macro input and every gate that a macro drives therefore gets a
# diode of its own beside it, which the router joins on the lowest metals.
# A pin whose net already has a diode within diode_reach keeps that one, so
# the stage that repairs a routed design can call this again after its
# edits, and a macro diode that no pin needs any more is moved to a pin
# that lost its own.
set diode_reach 20.0
set diode_limit 40.0

# The reach allows for the halo of 5 um round each macro, since the nearest
# whole row beside a table or statistics macro lies up to 12.5 um from its
# pin edge, and for a diode that its neighbours push along that row. A
# diode for a gate in the densest channels finds its nearest free site up
# to 30 um off, so the stage stops only on a diode beyond diode_limit,
# which the router could no longer join by a short branch of its own.

proc macro_diode_sites {} {
    set block [ord::get_db_block]
    set sites {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend sites [list $iterm $inst]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$master isBlock]} continue
                    if {[string match sg13g2_antenna* [$master getName]]} continue
                    lappend sites [list $load ""]
                }
            }
        }
    }
    return $sites
}

# A diode that an earlier call placed serves every pin of its net within
# diode_limit, where legalization may have put it. One placed in this call
# still stands on its pin, and serves the net's pins within diode_reach.
proc diode_beside {net x y reach created placed} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        if {[dict exists $created [$inst getName]] == $placed} continue
        lassign [pin_centre $iterm] dx dy
        if {hypot($dx - $x, $dy - $y) <= $reach} { return 1 }
    }
    return 0
}

# Macro diodes that serve no site within diode_limit on their own net
proc idle_macro_diodes {sites reach} {
    set block [ord::get_db_block]
    set needed {}
    foreach site $sites {
        lassign $site iterm
        lassign [pin_centre $iterm] x y
        dict lappend needed [[$iterm getNet] getName] [list $x $y]
    }
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match macro_diode_* [$inst getName]]} continue
        set pin [$inst findITerm A]
        set net [$pin getNet]
        lassign [pin_centre $pin] x y
        set serves 0
        if {$net ne "NULL" && [dict exists $needed [$net getName]]} {
            foreach point [dict get $needed [$net getName]] {
                lassign $point px py
                if {hypot($px - $x, $py - $y) <= $reach} { set serves 1; break }
            }
        }
        if {!$serves} { lappend idle [list $inst $x $y] }
    }
    return $idle
}

# A diode for a macro pin starts just outside the macro edge that holds the
# pin, and one for a gate on the gate's pin. Every other cell must already
# be legal, so that detailed_placement then moves only the diodes, each to
# the nearest free site.
proc insert_macro_diodes {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::diode_master]
    set width  [$master getWidth]
    set height [$master getHeight]
    set reach  [expr {$::diode_reach * $dbu}]
    set limit  [expr {$::diode_limit * $dbu}]
    set index 0
    while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
    set sites [macro_diode_sites]
    set idle  [idle_macro_diodes $sites $limit]
    set created {}
    set added {}
    set moved 0
    foreach site $sites {
        lassign $site iterm macro
        set net [$iterm getNet]
        lassign [pin_centre $iterm] x y
        if {[diode_beside $net $x $y $limit $created 1]} continue
        if {[diode_beside $net $x $y $reach $created 0]} continue

        # An idle diode within diode_reach joins this net where it stands.
        set nearest -1
        set best ""
        for {set i 0} {$i < [llength $idle]} {incr i} {
            lassign [lindex $idle $i] diode dx dy
            set distance [expr {hypot($dx - $x, $dy - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < $best)} {
                set nearest $i
                set best $distance
            }
        }
        if {$nearest >= 0} {
            set diode [lindex $idle $nearest 0]
            set idle [lreplace $idle $nearest $nearest]
            [$diode findITerm A] disconnect
            [$diode findITerm A] connect $net
            incr moved
            continue
        }

        if {$macro ne ""} {
            set box [$macro getBBox]
            switch [pin_edge $macro $iterm] {
                xmin { set left [expr {[$box xMin] - $width}]; set bottom [expr {$y - $height / 2}] }
                xmax { set left [$box xMax];                   set bottom [expr {$y - $height / 2}] }
                ymin { set left [expr {$x - $width / 2}];      set bottom [expr {[$box yMin] - $height}] }
                ymax { set left [expr {$x - $width / 2}];      set bottom [$box yMax] }
            }
        } else {
            set left   [expr {$x - $width / 2}]
            set bottom [expr {$y - $height / 2}]
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        dict set created macro_diode_$index 1
        incr index
        [$diode findITerm A] connect $net
        $diode setLocation $left $bottom
        $diode setPlacementStatus PLACED
        lappend added [list $diode $iterm]
    }
    global_connect
    puts "Macro diodes: [llength $sites] sites, [llength $added] diodes added, $moved moved to another net"
    return $added
}

# After legalization each new diode must still lie within diode_limit of
# its pin, or the router may join it above the layer that it protects.
proc check_macro_diodes {added} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set distances {}
    foreach entry $added {
        lassign $entry diode iterm
        lassign [pin_centre $iterm] x y
        lassign [pin_centre [$diode findITerm A]] dx dy
        lappend distances [list [expr {hypot($dx - $x, $dy - $y) / $dbu}] $diode $iterm]
    }
    set distances [lsort -real -decreasing -index 0 $distances]
    set far [lmap entry $distances { expr {[lindex $entry 0] > $::diode_reach ? $entry : [continue]} }]
    set lost [lmap entry $far { expr {[lindex $entry 0] > $::diode_limit ? $entry : [continue]} }]
    puts [format "Macro diodes placed: %d, farthest %.1f um from its pin, %d beyond %.0f um, %d beyond %.0f um" \
        [llength $added] [expr {[llength $distances] ? [lindex $distances 0 0] : 0.0}] \
        [llength $far] $::diode_reach [llength $lost] $::diode_limit]
    foreach entry [lrange $far 0 19] {
        lassign $entry distance diode iterm
        puts [format "  %-20s %6.1f um from %s" [$diode getName] $distance [$iterm getName]]
    }
    if {[llength $lost]} { error "[llength $lost] macro diodes lie more than $::diode_limit um from their pins" }
}

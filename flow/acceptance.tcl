# ==========================================================================
# acceptance.tcl : figures that a routed stage must meet before it ends
# ==========================================================================

# Hold slack that the ECO stage must leave at every corner, in ns
set hold_required 0.05

# Fanout counts the loads that switch, so antenna diodes stay out of it,
# as in the sign-off's electrical check.
proc fanout_violations {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] &&
                ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
        }
        if {$loads > 8} { incr count }
    }
    return $count
}

proc electrical_violations {} {
    sta::with_output_to_variable checks {
        report_check_types -max_slew -max_capacitance -violators
    }
    return [regexp -all {\(VIOLATED\)} $checks]
}

proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap corner $::flow_corners {
        sta::worst_slack_scene [sta::find_scene $corner] max
    }]
}

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap corner $::flow_corners {
        sta::worst_slack_scene [sta::find_scene $corner] min
    }]
}

proc count_violations {} {
    set setup 0
    set hold  0
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0} { incr setup }
        if {[sta::worst_slack_scene $scene min] < 0} { incr hold }
    }
    set electrical [electrical_violations]
    set fanout     [fanout_violations]
    set antennas   [dict size [antenna_violators $::antenna_report]]
    puts "Violations: setup at $setup corner(s), hold at $hold corner(s),\
        $electrical slew or capacitance, $fanout fanout, $antennas antenna net(s)"
    return [expr {$setup + $hold + $electrical + $fanout + $antennas}]
}

# Figures for the final comparison
proc figures {} {
    set result {}
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        dict set result "setup $corner" [sta::worst_slack_scene $scene max]
        dict set result "hold $corner"  [sta::worst_slack_scene $scene min]
    }
    dict set result electrical [electrical_violations]
    dict set result fanout     [fanout_violations]
    dict set result antenna    [dict size [antenna_violators $::antenna_report]]
    return $result
}

# Figures missed: setup below zero, hold below hold_required, and any slew,
# load, fanout or antenna violation
proc misses {figures} {
    set missed {}
    dict for {figure value} $figures {
        switch -glob -- $figure {
            "setup *" { set miss [expr {$value < 0}] }
            "hold *"  { set miss [expr {[sta::time_sta_ui $value] < $::hold_required}] }
            default   { set miss [expr {$value > 0}] }
        }
        if {$miss} { lappend missed $figure }
    }
    return $missed
}


# ==========================================================================
# report_clock.tcl : clock arrivals, tree cells and hold cells
# ==========================================================================

# Usage: CLOCK_CORNER=slow|fast openroad -exit scripts/report_clock.tcl

if {![info exists ::env(CLOCK_CORNER)]} { error "CLOCK_CORNER is not set" }
set corner       $::env(CLOCK_CORNER)
set flow_corners [list $corner]
source flow/settings.tcl
source flow/clock_tree.tcl

set spef_file   $build_dir/handoff/mlseg_$corner.spef
set report_dir  $build_dir/reports
set report_file $report_dir/clock_$corner.txt
foreach file [list $build_dir/final.odb $spef_file] {
    if {![file exists $file]} { error "$file not found" }
}

# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------

read_stage final
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints 0

# --------------------------------------------------------------------------
# Clock tree cells
# --------------------------------------------------------------------------

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# Count and area by key
proc tally {name key area} {
    upvar $name table
    lassign {0 0.0} count sum
    if {[dict exists $table $key]} { lassign [dict get $table $key] count sum }
    dict set table $key [list [expr {$count + 1}] [expr {$sum + $area}]]
}

# Each tree is walked from its clock's port through the clock input of every
# tree cell. A tree cell on a clock net that no walk reaches has been cut
# off from its tree, and the report stops there.
set owners {}
set trunk  {}
foreach clock {clk axi_clk} {
    set sta_clock [sta::find_clock $clock]
    if {$sta_clock eq "NULL"} { error "clock $clock is not defined" }

    set nets {}
    foreach pin [$sta_clock sources] {
        set port [sta::sta_to_db_port [$pin port]]
        if {[$port getNet] ne "NULL"} { lappend nets [$port getNet] }
    }
    if {![llength $nets]} { error "clock $clock has no connected port" }

    set cells($clock) {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[$net getSigType] ne "CLOCK"} { error "tree of $clock reaches signal net [$net getName]" }
        set driver [driver_of $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] || $iterm ne [clock_input $inst]} continue
            set name [$inst getName]
            if {[dict exists $owners $name]} {
                error "$name is reached from both [dict get $owners $name] and $clock"
            }
            dict set owners $name $clock
            lappend cells($clock) $inst
            if {$driver ne "NULL"} { dict set trunk [[$driver getInst] getName] 1 }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    if {![llength $cells($clock)]} { error "clock $clock reaches no tree cell" }
}

set strays {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && ![dict exists $owners [$inst getName]]} {
            dict set strays [$inst getName] 1
        }
    }
}
if {[dict size $strays]} {
    error "unreached tree cells on clock nets ([dict size $strays]): [lrange [dict keys $strays] 0 9]"
}

# Balance cells keep the prefix that the CTS stage gives them. Every other
# buffer is trunk when it drives a tree cell and a leaf otherwise.
set roles     {"tree buffers" "leaf buffers" "balance cells" "clock gates"}
set by_role   {}
set by_master {}
foreach clock {clk axi_clk} {
    foreach inst $cells($clock) {
        set name [$inst getName]
        if {[string match clkbuf_skew_* $name]} {
            set role "balance cells"
        } elseif {[is_clock_gate $inst]} {
            set role "clock gates"
        } elseif {[dict exists $trunk $name]} {
            set role "tree buffers"
        } else {
            set role "leaf buffers"
        }
        tally by_role "$clock,$role" [cell_area $inst]
        tally by_master "$clock,[[$inst getMaster] getName]" [cell_area $inst]
    }
}

set tree_lines {}
lappend tree_lines "" [format "%-8s %-24s %6s %12s" clock "tree cells" count "area (um2)"]
foreach clock {clk axi_clk} {
    lassign {0 0.0} total_count total_area
    foreach role $roles {
        lassign {0 0.0} count area
        if {[dict exists $by_role $clock,$role]} { lassign [dict get $by_role $clock,$role] count area }
        lappend tree_lines [format "%-8s %-24s %6d %12.1f" $clock $role $count $area]
        incr total_count $count
        set total_area [expr {$total_area + $area}]
    }
    lappend tree_lines [format "%-8s %-24s %6d %12.1f" $clock total $total_count $total_area]
}

lappend tree_lines "" [format "%-8s %-24s %6s %12s" clock "tree cell masters" count "area (um2)"]
foreach clock {clk axi_clk} {
    foreach key [lsort -dictionary [dict keys $by_master $clock,*]] {
        lassign [dict get $by_master $key] count area
        lappend tree_lines [format "%-8s %-24s %6d %12.1f" $clock [lindex [split $key ,] 1] $count $area]
    }
}

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

read_spef $spef_file

# Arrivals are sign-off's latencies, midway between the early and late
# arrival of each sink's active edge. Clock gates are no sinks.
set latencies [::clock_arrival::latencies]

proc summary {times} {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock trees at the $corner corner, func mode ([file tail $spef_file])" ""
lappend lines [format "%-8s %-10s %6s %10s %10s %10s %10s" clock sinks count \
    "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]

set register_means {}
foreach clock {clk axi_clk} {
    if {![dict exists $latencies $clock]} { error "clock $clock reaches no register" }

    set registers {}
    set macros    {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macros $time
        } else {
            lappend registers $time
        }
    }
    if {![llength $registers]} { error "clock $clock reaches no register" }

    set figures [summary $registers]
    dict set register_means $clock [lindex $figures 2]
    lappend lines [format "%-8s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $clock registers {*}$figures]
    if {[llength $macros]} {
        lappend lines [format "%-8s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $clock SRAM {*}[summary $macros]]
    } else {
        lappend lines [format "%-8s %-10s %6d %10s %10s %10s %10s" $clock SRAM 0 - - - -]
    }
}

lappend lines "" [format "Mean arrival at registers, clk less axi_clk: %.3f ns" \
    [expr {[dict get $register_means clk] - [dict get $register_means axi_clk]}]]

lappend lines {*}$tree_lines

# --------------------------------------------------------------------------
# Hold cells
# --------------------------------------------------------------------------

# Hold repair in the CTS, global-route and ECO stages names its buffers
# hold<N>, which cell_kind reports as hold-buffer.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "hold-buffer"} continue
    tally hold_cells [[$inst getMaster] getName] [cell_area $inst]
}

lappend lines "" [format "%-24s %6s %12s" "hold cells" count "area (um2)"]
set total_count 0
set total_area  0.0
foreach master [lsort [dict keys $hold_cells]] {
    lassign [dict get $hold_cells $master] count area
    lappend lines [format "%-24s %6d %12.1f" $master $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
lappend lines [format "%-24s %6d %12.1f" total $total_count $total_area]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

file mkdir $report_dir
set file [open $report_file.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $report_file.tmp $report_file

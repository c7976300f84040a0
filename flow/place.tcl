# ==========================================================================
# place.tcl : timing-driven repair and detailed placement
# ==========================================================================

source flow/settings.tcl
read_stage stitch
read_constraints

set_dont_use $dont_use_cells
set_routing

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block. Each is
# split so that a tie drives at most eight pins, before repair would buffer
# the constant nets. A group holds loads of one 50 um band that lie within
# 100 um of its first load, and its tie is placed at the group's centre.
set tie_loads  8
set tie_band   [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set tie_reach  [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set tie_splits 0

# Some SRAM address inputs carry 11 to 13 um2 of the macro's own Metal2 with
# no gate below Metal3. Joined on Metal2 to other tied pins, that metal
# counts against a single neighbour's gate and breaks the antenna ratio, so
# each such pin gets a tie of its own.
set floating_pins {}
set pins_file [open $build_dir/macro_pins.tsv]
while {[gets $pins_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] macro pin metal gate
    if {$gate == 0} { dict set floating_pins $macro/$pin $metal }
}
close $pins_file
puts "Macro inputs without a gate below Metal3: [dict size $floating_pins]"

proc tie_groups {loads} {
    set groups {}
    set group  {}
    foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
        lassign $load band x
        if {[llength $group] == $::tie_loads || ([llength $group] &&
            ($band != [lindex $group 0 0] || $x - [lindex $group 0 1] > $::tie_reach))} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

proc place_at_centre {inst group} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
}

proc split_ties {master_name port} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added  0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} continue
        set net [[$tie findITerm $port] getNet]
        if {$net eq "NULL"} continue

        set loads  {}
        set single {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $tie} continue
            lassign [$iterm getAvgXY] found x y
            set load [list [expr {$y / $::tie_band}] $x $y $iterm]
            set pin  [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $::floating_pins $pin]} {
                lappend single [list $load]
            } else {
                lappend loads $load
            }
        }
        if {[llength $loads] <= $::tie_loads && ![llength $single]} continue

        set groups [concat [tie_groups $loads] $single]
        place_at_centre $tie [lindex $groups 0]
        foreach group [lrange $groups 1 end] {
            set copy     [odb::dbInst_create $block $master tie_split_$::tie_splits]
            set copy_net [odb::dbNet_create $block tie_split_net_$::tie_splits]
            incr ::tie_splits
            [$copy findITerm $port] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 3]
                $iterm disconnect
                $iterm connect $copy_net
            }
            place_at_centre $copy $group
            incr added
        }
    }
    puts "Tie cells $master_name: $added added"
}

split_ties sg13g2_tiehi L_HI
split_ties sg13g2_tielo L_LO
global_connect

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Without a margin, repair_design leaves some SRAM inputs just over their
# 0.6 ns slew limit.
set slew_margin 20

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -verbose

# Hold waits for the clock tree. A second pass of repair_design mends the
# slews that setup repair leaves behind.
repair_timing -setup -repair_tns 100 -verbose
repair_design -slew_margin $slew_margin -verbose

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring

check_placement -verbose

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage place

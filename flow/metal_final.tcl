# ==========================================================================
# metal_final.tcl : stepping's final database, timing and netlist
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl

read_stage metal_edit
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------

# The changed nets take their wiring from the route session's DEF. The
# database itself is revision 1's with the edits, so every other net keeps
# its wire exactly. A routing statement is a layer, points, vias and
# rectangles, which the encoder takes in the same order.
proc net_entries {path names} {
    set entries {}
    set file [open $path]
    set inside 0
    set entry ""
    while {[gets $file line] >= 0} {
        set text [string trim $line]
        if {[string match "NETS *" $text]} { set inside 1; continue }
        if {$text eq "END NETS"} break
        if {!$inside} continue
        append entry " " $text
        if {[string index $text end] eq ";"} {
            regexp {^\s*-\s+(\S+)} $entry -> name
            if {[lsearch -exact $names $name] >= 0} { dict set entries $name $entry }
            set entry ""
        }
    }
    close $file
    return $entries
}

proc encode_wire {net entry} {
    set start [string first "+ ROUTED" $entry]
    if {$start < 0} { error "[$net getName] has no wiring in the route's DEF" }
    set text [string range $entry [expr {$start + 8}] end]
    set text [string map {"(" " ( " ")" " ) " ";" " "} $text]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} $text]
    set count [llength $tokens]
    set index 0
    set started 0
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token eq "NEW" || !$started} {
            if {$token eq "NEW"} { incr index }
            set layer [$::tech findLayer [lindex $tokens $index]]
            if {$layer eq "NULL"} { error "[$net getName]: no layer [lindex $tokens $index]" }
            $encoder newPath $layer ROUTED
            set started 1
            set x ""
            set y ""
            incr index
        } elseif {$token eq "("} {
            set close [lsearch -start $index -exact $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
            if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2]
            } else {
                $encoder addPoint $x $y
            }
            set index [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
            $encoder addRect $x0 $y0 $x1 $y1
            incr index 7
        } else {
            set via [$::tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$::block findVia $token]
                if {$via eq "NULL"} { error "[$net getName]: unknown token $token in its wiring" }
                $encoder addVia $via
            }
            incr index
        }
    }
    $encoder end
}

set file [open $build_dir/metal_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set file [open $build_dir/metal_taps.txt]
set tapped [lmap line [split [string trim [read $file]] \n] { lindex $line 0 }]
close $file
set entries [net_entries $build_dir/metal_routed.def $changed]
set kept_entries [net_entries $build_dir/metal_edit.def $tapped]

# A net that kept its wire gets it back with the branch that the route drew
# to its tap, which lies on that wire.
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name not found" }
    if {![dict exists $entries $name]} { error "changed net $name is not in the route's DEF" }
    set entry [dict get $entries $name]
    if {[lsearch -exact $tapped $name] >= 0} {
        if {[$net getWire] eq "NULL"} { error "tapped net $name lost its wire" }
        set kept [dict get $kept_entries $name]
        set start [string first "+ ROUTED" $kept]
        set branch [string first "+ ROUTED" $entry]
        if {$start < 0 || $branch < 0} { error "tapped net $name: no wiring to join" }
        set entry "[string trimright [string range $kept 0 end] { ;}] NEW [string range $entry [expr {$branch + 8}] end]"
        odb::dbWire_destroy [$net getWire]
    } elseif {[$net getWire] ne "NULL"} {
        error "changed net $name already has a wire"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    encode_wire $net $entry
}
puts "Wires taken from the route: [llength $changed] nets, [llength $tapped] of them branches onto kept wires"

# No cell was added or moved, so the filler cells of revision 1 still fill
# every gap.
check_placement -verbose

# --------------------------------------------------------------------------
# Route checks
# --------------------------------------------------------------------------

if {![design_is_routed -verbose]} { error "unrouted nets remain" }

set report_dir $build_dir/reports
file mkdir $report_dir
set antenna_nets [dict keys [antenna_violators $report_dir/metal_antennas.rpt]]
puts "Antenna violations: [llength $antenna_nets] nets $antenna_nets"
if {[llength $antenna_nets]} { error "antenna violations on [llength $antenna_nets] nets, see $report_dir/metal_antennas.rpt" }

# The database goes out before extraction, which drops the router's
# patches and would make every net read as rerouted.
write_stage final
write_verilog $build_dir/final.v

set ::clock_tree_built 1
read_constraints

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_figures
report_stage_timing "metal change"
report_checks -path_delay max -through [get_nets metal_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [get_nets metal_*] -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_cell_kinds
report_design_area

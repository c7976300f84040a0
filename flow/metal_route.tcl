# ==========================================================================
# metal_route.tcl : routes the stepping's changed nets alone
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters { lappend lef_files $sram_dir/lef/$master.lef }
foreach lef $lef_files { read_lef $lef }

# The edited design is read from DEF, because the router stopped in its
# access-point update on a routed database read with read_db.
read_def $build_dir/metal_edit.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set file [open $build_dir/metal_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# --------------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------------

# The router rips up and reroutes neighbours of the nets it routes, and a
# fixed wire type does not stop it. Every other routed net is therefore
# made special for the route, with its shapes copied into special wires,
# which the router treats as fixed. The router drops the regular wires of
# special nets when it writes its result, so only the routed nets' wiring
# is taken from this session, through a DEF, into the edited database
# (flow/metal_final.tcl).
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set item [odb::dbWirePathShape]
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$item cget -point]
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    # The path iterator passes over the router's patches (RECT in DEF),
    # which are therefore taken from the edited design's DEF. Held without
    # them, three neighbours' patches were missing from the route's view on
    # r30's layout, and sign-off's routing check found the changed nets
    # 0.125 um from them.
    set name [[$wire getNet] getName]
    if {[dict exists $::patches $name]} { lappend shapes {*}[dict get $::patches $name] }
    return $shapes
}

# A special box of shape type NONE is extended by half its width at both
# ends in the router's view, which put held wires 0.1 um closer to the pins
# than they are (a spacing violation at a spare NAND2's input on r30's
# layout, where revision 1's own tie route had passed). Held boxes are
# therefore typed as core wiring, which the router takes as drawn.
proc hold_net {net} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes [$net getWire]] {
        odb::dbSBox_create $special {*}[lrange $shape 1 end] COREWIRE
    }
    $net setSpecial
    $net clearGuides
}

set patches {}
set file [open $build_dir/metal_edit.def]
set inside 0
while {[gets $file line] >= 0} {
    if {!$inside} {
        if {[string match "NETS *" $line]} { set inside 1 }
        continue
    }
    if {[string trim $line] eq "END NETS"} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} continue
    if {[regexp {NEW (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer_name x y dx0 dy0 dx1 dy1]} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "$name: no layer $layer_name in a patch" }
        dict lappend patches $name [list patch $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    } elseif {[string match "*RECT*" $line]} {
        error "$name: a patch that is not read: $line"
    }
}
close $file
puts "Patches of routed nets: [llength [join [dict values $patches]]] on [dict size $patches] nets"

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[lsearch -exact $changed [$net getName]] >= 0} continue
    hold_net $net
    lappend held $net
}
puts "Held nets: [llength $held], changed nets: [llength $changed]"

# --------------------------------------------------------------------------
# Branches of nets that keep their wires
# --------------------------------------------------------------------------

# A net that only gains pins keeps its wire: a full reroute of such a net
# moved its access to old pins in the register file's dense rows and left
# spacing violations against held neighbours (four on r30's layout). For the
# route, the net's old pins go to a held net of their own, and the net keeps
# only its new pins and a tap on its kept wire. The branch that the router
# draws from the new pins to the tap is added to the kept wire in
# flow/metal_final.tcl, where both are the same net again.
set file [open $build_dir/metal_taps.txt]
set taps [split [string trim [read $file]] \n]
close $file
set tapped {}
foreach line $taps {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "tapped net $name has no wire" }
    set new_pins {}
    foreach {inst pin} [lrange $line 1 end] {
        set iterm [[$block findInst $inst] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "$inst/$pin is not a pin of $name" }
        lappend new_pins $iterm
    }
    if {![llength $new_pins]} { error "tapped net $name has no new pin" }
    # The tap: a port whose shapes are the kept wire's metal from Metal3 up,
    # so that the branch may end anywhere there. A branch joined on Metal2
    # added its Metal2 to the old gates' antenna (write_data[3] on r30's
    # layout: 247 against 200 at an inverter's input); joined one layer up,
    # the old gates see their own Metal2 only. The wire's Metal1, Metal2
    # and cuts stay with the old pins on the held net, which is the same net
    # again in the database.
    set keep [odb::dbNet_create $block "${name}__kept"]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] >= 0} continue
        $iterm disconnect
        $iterm connect $keep
    }
    foreach bterm [$net getBTerms] { $bterm connect $keep }
    set special [odb::dbSWire_create $keep ROUTED]
    set bterm [odb::dbBTerm_create $net "${name}__tap"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set tap_boxes 0
    foreach shape [wire_shapes [$net getWire]] {
        set kind [lindex $shape 0]
        if {$kind in {box patch}} {
            lassign $shape - layer x0 y0 x1 y1
            set boxes [list [list $layer $x0 $y0 $x1 $y1]]
        } else {
            lassign $shape - via x y
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
        # A branch that ended on a patch joined no segment of the wire, and
        # extraction left it apart (lbl_ready on run r36's base), so
        # patches stay out of the tap.
        foreach box $boxes {
            set layer [lindex $box 0]
            if {$kind ne "patch" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 3} {
                odb::dbBox_create $bpin {*}$box
                incr tap_boxes
            } else {
                odb::dbSBox_create $special {*}$box COREWIRE
            }
        }
    }
    $bpin setPlacementStatus FIRM
    $keep setSpecial
    odb::dbWire_destroy [$net getWire]
    puts "Tap of $name: $tap_boxes shapes of its kept wire, new pins [lrange $line 1 end]"
    lappend tapped $name
}
puts "Nets that keep their wires: [llength $tapped]"

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name not found" }
    if {[$net getWire] ne "NULL"} { error "changed net $name still has a wire" }
}

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing
global_route -allow_congestion -verbose

set report_dir $build_dir/reports
file mkdir $report_dir
file delete -force $report_dir/metal_drc.rpt
detailed_route -output_drc $report_dir/metal_drc.rpt -droute_end_iter 20 -verbose 1

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

if {![file exists $report_dir/metal_drc.rpt]} { error "the router wrote no violation report" }
set drc_file [open $report_dir/metal_drc.rpt]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$drc_count} {
    write_def $build_dir/metal_failed.def
    error "$drc_count routing violations remain, see $report_dir/metal_drc.rpt and $build_dir/metal_failed.def"
}

# A net left with one pin, such as a spare group's tie net whose loads the
# change takes, needs no wire.
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { error "routed net $name has no wire" }
}

write_def $build_dir/metal_routed.def

# This session's database holds the wires of the routed nets only, and
# marks the stage as done.
write_db $build_dir/metal_route.odb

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
    return $shapes
}

proc hold_net {net} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes [$net getWire]] {
        odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
    }
    $net setSpecial
    $net clearGuides
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[lsearch -exact $changed [$net getName]] >= 0} continue
    hold_net $net
    lappend held $net
}
puts "Held nets: [llength $held], changed nets: [llength $changed]"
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
if {$drc_count} { error "$drc_count routing violations remain, see $report_dir/metal_drc.rpt" }

foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "routed net $name has no wire" }
}

write_def $build_dir/metal_routed.def

# This session's database holds the wires of the routed nets only, and
# marks the stage as done.
write_db $build_dir/metal_route.odb

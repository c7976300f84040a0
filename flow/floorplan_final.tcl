# ==========================================================================
# floorplan_final.tcl : final revision on the base's floorplan
# ==========================================================================

source flow/settings.tcl
read_stage synth

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------

remove_buffers

# --------------------------------------------------------------------------
# Base database
# --------------------------------------------------------------------------

# The base is read into a second database, so every figure below is taken
# from it as built and none is derived again here.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_FLOORPLAN)
set base [[$base_db getChip] getBlock]
puts "Base floorplan $::env(BASE_FLOORPLAN)"

if {[$base getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    error "database units differ: base [$base getDbUnitsPerMicron], final [$block getDbUnitsPerMicron]"
}

proc layer_of {box} {
    set name  [[$box getTechLayer] getName]
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "layer $name is not in the technology" }
    return $layer
}

proc box_of {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

proc final_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "$name of the base is not in the final netlist" }
    return $inst
}

# --------------------------------------------------------------------------
# Outline, rows and tracks
# --------------------------------------------------------------------------

$block setDieArea  [$base getDieArea]
$block setCoreArea [$base getCoreArea]

proc find_site {name} {
    foreach lib [$::db getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} { return $site }
    }
    error "no site $name"
}

foreach row [$base getRows] {
    lassign [$row getOrigin] x y
    odb::dbRow_create $block [$row getName] [find_site [[$row getSite] getName]] $x $y \
        [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]
}

foreach grid [$base getTrackGrids] {
    set copy [odb::dbTrackGrid_create $block [layer_of $grid]]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        $copy addGridPatternX {*}[lrange [$grid getGridPatternX $i] 0 2]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        $copy addGridPatternY {*}[lrange [$grid getGridPatternY $i] 0 2]
    }
}

# --------------------------------------------------------------------------
# Keep-out and other blockages
# --------------------------------------------------------------------------

foreach blockage [$base getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        error "blockage of instance [[$blockage getInstance] getName] is not copied"
    }
    set copy [odb::dbBlockage_create $block {*}[box_of [$blockage getBBox]]]
    if {[$blockage isSoft]} { $copy setSoft }
    if {[$blockage getMaxDensity] > 0} { $copy setMaxDensity [$blockage getMaxDensity] }
}

foreach obstruction [$base getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
        error "obstruction of instance [[$obstruction getInstance] getName] is not copied"
    }
    set box  [$obstruction getBBox]
    set copy [odb::dbObstruction_create $block [layer_of $box] {*}[box_of $box]]
    if {[$obstruction isSlotObstruction]} { $copy setSlotObstruction }
    if {[$obstruction isFillObstruction]} { $copy setFillObstruction }
    if {[$obstruction isPushedDown]}      { $copy setPushedDown }
    if {[$obstruction hasEffectiveWidth]} { $copy setEffectiveWidth [$obstruction getEffectiveWidth] }
    if {[$obstruction hasMinSpacing]}     { $copy setMinSpacing [$obstruction getMinSpacing] }
}
puts "Blockages: [llength [$block getBlockages]], obstructions: [llength [$block getObstructions]]"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set base_macros 0
foreach base_inst [$base getInsts] {
    if {![[$base_inst getMaster] isBlock]} continue
    set inst [final_inst [$base_inst getName]]
    if {[[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
        error "[$inst getName] is [[$inst getMaster] getName] here and [[$base_inst getMaster] getName] in the base"
    }
    $inst setOrient [$base_inst getOrient]
    $inst setOrigin {*}[$base_inst getOrigin]
    $inst setPlacementStatus [$base_inst getPlacementStatus]
    set halo [$base_inst getHalo]
    if {$halo ne "NULL"} { odb::dbBox_create $inst {*}[box_of $halo] }
    incr base_macros
    lassign [$inst getLocation] x y
    puts [format "  %-44s %-4s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

set final_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr final_macros }
}
if {$final_macros != $base_macros} {
    error "the final netlist has $final_macros macros, the base $base_macros"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins keep the base's shapes. place_pins would follow the new netlist and
# move them.
set placed_pins 0
foreach base_term [$base getBTerms] {
    set term [$block findBTerm [$base_term getName]]
    if {$term eq "NULL"} { error "port [$base_term getName] of the base is not in the final netlist" }
    foreach base_pin [$base_term getBPins] {
        set pin [odb::dbBPin_create $term]
        foreach box [$base_pin getBoxes] {
            odb::dbBox_create $pin [layer_of $box] {*}[box_of $box]
        }
        $pin setPlacementStatus [$base_pin getPlacementStatus]
        incr placed_pins
    }
}

set bare_ports {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { lappend bare_ports [$term getName] }
}
if {[llength $bare_ports]} {
    error "[llength $bare_ports] ports have no pin in the base: [lrange $bare_ports 0 9]"
}
puts "Pins: $placed_pins on [llength [$block getBTerms]] ports"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set_routing

report_design_area
write_stage floorplan

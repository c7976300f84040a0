# ==========================================================================
# flip_macro.tcl : copy of a database with one line buffer flipped
# ==========================================================================

# Usage: FLIP_IN=build/flow/place.odb FLIP_OUT=build/flow/demo/flipped.odb \
#        openroad -exit flow/flip_macro.tcl
# Gives the floorplan check a known fault: a lower line buffer in R0 turns its
# pins away from the channel.

read_db $::env(FLIP_IN)

set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    if {[$inst getOrient] ne "MX"} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "Flipped [$inst getName] to R0"
    set flipped 1
    break
}
if {!$flipped} { error "no mirrored line buffer found" }

write_db $::env(FLIP_OUT)

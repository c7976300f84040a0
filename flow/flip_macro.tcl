# ==========================================================================
# flip_macro.tcl : copy of a database with a known floorplan fault
# ==========================================================================

# Usage: FLIP_IN=build/flow/place.odb FLIP_OUT=build/flow/demo/bad.odb \
#        [FLIP_FAULT=orient|outline] openroad -exit flow/flip_macro.tcl
# orient turns one line buffer's pins away from its channel; outline widens
# the die past 1.45 : 1 and lowers the top of the core, which raises the
# utilization at freeze above its band.

read_db $::env(FLIP_IN)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(FLIP_FAULT)] ? $::env(FLIP_FAULT) : "orient"}]

switch $fault {
    orient {
        set flipped 0
        foreach inst [$block getInsts] {
            if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
            if {[$inst getOrient] ne "R90"} continue
            set box [$inst getBBox]
            set x [$box xMin]
            set y [$box yMin]
            $inst setPlacementStatus PLACED
            $inst setOrient R270
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            puts "Turned [$inst getName] to R270"
            set flipped 1
            break
        }
        if {!$flipped} { error "no line buffer in R90 found" }
    }
    outline {
        set die [$block getDieArea]
        set wide [odb::Rect]
        $wide init [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 5}] [$die yMax]
        $block setDieArea $wide
        set core [$block getCoreArea]
        set short [odb::Rect]
        $short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 150000}]
        $block setCoreArea $short
        puts "Die widened to [expr {[$wide dx] / 1000.0}] um, core 150 um lower"
    }
    default { error "unknown fault $fault" }
}

write_db $::env(FLIP_OUT)

# ==========================================================================
# picture_db.tcl : picture of a stage database as PNG
# ==========================================================================

# Usage: PICTURE_DB=FILE PICTURE_PNG=FILE [PICTURE_MARKERS=congestion.rpt]
#        openroad -gui -exit flow/picture_db.tcl   (QT_QPA_PLATFORM=offscreen)

read_db $::env(PICTURE_DB)

# Cells, macros and pins; the supply straps would hide the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# Overflow markers of a congestion report, drawn as DRC markers
if {[info exists ::env(PICTURE_MARKERS)] && [file size $::env(PICTURE_MARKERS)] > 0} {
    gui::load_drc $::env(PICTURE_MARKERS)
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]
save_image -area [list 0 0 $width_um [expr {[$die dy] / double($dbu)}]] \
    -resolution [expr {$width_um / 1000.0}] $::env(PICTURE_PNG)

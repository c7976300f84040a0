# ==========================================================================
# final.tcl : filler cells, final database and netlist
# ==========================================================================

source flow/settings.tcl
read_stage $::env(FINAL_SOURCE)

# Metal2 above the spare outputs was kept clear for routing only.
set block   [ord::get_db_block]
set spares  {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares [$inst getBBox] }
}
set cleared 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} continue
    foreach cell $spares {
        if {[$box xMin] >= [$cell xMin] && [$box xMax] <= [$cell xMax] &&
            [$box yMin] >= [$cell yMin] && [$box yMax] <= [$cell yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr cleared
            break
        }
    }
}
puts "Spare output obstructions removed: $cleared"

# Decap cells are left out, because beside some cells they break M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $filler_cells
check_placement -verbose
global_connect

report_cell_kinds
report_design_area

write_stage final
write_verilog $build_dir/final.v

# ==========================================================================
# final.tcl : filler cells, final database and netlist
# ==========================================================================

source flow/settings.tcl
read_stage $::env(FINAL_SOURCE)

# Decap cells are left out, because beside some cells they break M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $filler_cells
check_placement -verbose
global_connect

report_cell_kinds
report_design_area

write_stage final
write_verilog $build_dir/final.v

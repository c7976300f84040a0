# ==========================================================================
# metal_final.tcl : stepping's final database, timing and netlist
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters { lappend lef_files $sram_dir/lef/$master.lef }
foreach lef $lef_files { read_lef $lef }
read_def $build_dir/metal_spliced.def
source $platform_dir/setRC.tcl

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

write_stage final
write_verilog $build_dir/final.v

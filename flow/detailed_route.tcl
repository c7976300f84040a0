# ==========================================================================
# detailed_route.tcl : detailed route, antenna rounds and extraction
# ==========================================================================

source flow/settings.tcl
source flow/antenna.tcl
read_stage global_route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set_routing

set route_arguments [list \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $build_dir/maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]

detailed_route {*}$route_arguments

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# Each round reroutes the nets that got a diode. The global-route stage
# leaves every antenna to these rounds (about 210 nets in r16), so there are
# five. A rebuild of release 1.0 still had one net over the limit after the
# fifth, so what they leave gets split buffers, and the stage stops if any
# violation remains.
close_antennas 5 $route_arguments $report_dir/route_antennas.rpt

if {![design_is_routed]} { error "unrouted nets remain" }

global_connect
report_cell_kinds
report_design_area

# The database goes out before extraction, which drops the router's patches.
write_stage detailed_route

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The kit's rules hold one corner, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detailed_route.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/detailed_route.spef
}
read_constraints
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/detailed_route.spef
}
report_clock_figures
report_stage_timing "detailed route"

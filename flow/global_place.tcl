# ==========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==========================================================================

source flow/settings.tcl
read_stage pdn
read_constraints

set_dont_use $dont_use_cells
set_routing

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set place_density 0.65

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_design_area

write_stage global_place

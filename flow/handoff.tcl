# ==========================================================================
# handoff.tcl : hand-off views of the final block, one corner a session
# ==========================================================================

# The Liberty view of a corner must come from a session with that corner
# alone loaded, since with several loaded every view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
set handoff_corner $::env(HANDOFF_CORNER)
set flow_corners   [list $handoff_corner]
source flow/settings.tcl

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_stage final

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The timing model leaves out the ports' driving cell, which the chip's own
# drivers replace.
set ::mlseg_no_driver 1
set ::clock_tree_built 1
read_constraints 0

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set rc_corner [dict get {slow max fast min typ nom} $handoff_corner]
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $handoff_dir/mlseg_$handoff_corner.spef
read_spef $handoff_dir/mlseg_$handoff_corner.spef

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name mlseg_$handoff_corner $handoff_dir/mlseg_$handoff_corner.lib

if {$handoff_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/mlseg.lef
    write_verilog $handoff_dir/mlseg.v
    write_def $handoff_dir/mlseg.def
}

# ==========================================================================
# write_def.tcl : DEF of a stage database, for streaming
# ==========================================================================

# Usage: DEF_STAGE=final openroad -exit flow/write_def.tcl

set flow_corners slow
source flow/settings.tcl
read_stage $::env(DEF_STAGE)
write_def $build_dir/$::env(DEF_STAGE).def

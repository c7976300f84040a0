# ==========================================================================
# extract.tcl : extraction of a saved database in a session of its own
# ==========================================================================

# Usage: EXTRACT_DB=FILE EXTRACT_SPEF=FILE openroad -exit flow/extract.tcl
# Extraction drops the router's patches from the database in memory, so the
# ECO stage extracts a saved copy here and keeps its own database whole.

set flow_corners slow
source flow/settings.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

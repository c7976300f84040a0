# ==========================================================================
# extract.tcl : corner parasitics of a saved database
# ==========================================================================

# Usage: EXTRACT_DB=FILE EXTRACT_SPEF=NAME.spef openroad -exit flow/extract.tcl
# Writes NAME.spef at nominal and NAME_slow.spef and NAME_fast.spef.
# Extraction drops the router's patches from the database in memory, so the
# ECO stage extracts a saved copy here and keeps its own database whole.

set flow_corners slow
source flow/settings.tcl
read_db $::env(EXTRACT_DB)

# The kit's rules hold one nominal model. Sign-off derives its corners by
# scaling every capacitance, ground and coupling alike, with the resistance
# left nominal, and so do the corner files here.
set cap_scale {slow 1.12 fast 0.88}
set spef_root [file rootname $::env(EXTRACT_SPEF)]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# adjust_rc scales the extracted values each time, not the last scaled ones.
dict for {corner scale} $cap_scale {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef ${spef_root}_$corner.spef
}

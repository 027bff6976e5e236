source flow/settings.tcl
read_db $::env(FLOW_IN)

# EXTRACTION
# The flow's own extraction, for a level whose sign-off run has no SPEF of this layout yet. ASAP7 has one set of
# rules, so the file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)

# Parasitics of the routed top, extracted with the platform's rules

read_db $::env(TOP_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

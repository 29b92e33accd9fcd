# Parasitics of one corner

read_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env([string toupper $::env(CORNER)]_RCX_RULES)
write_spef $::env(SPEF_FILE)

# Extraction

# Read the kit's extraction rules and extract into the database, which the layout tool takes from these rules alone
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

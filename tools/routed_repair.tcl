# Routed timing repair

# Read the kit's extraction rules, which the layout tool takes for every extraction of the repair
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Repair hold and setup in rounds, each routed and extracted again
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

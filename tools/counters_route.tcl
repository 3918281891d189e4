# Incremental placement check and routing of the changed nets

# Place what changed, route the changed nets globally and in detail, and extract
set result [follow_edits -detailed \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]]
puts "route: $result"

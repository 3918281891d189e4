# Counter ECO: routing of the changed nets

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/../load.tcl
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Hold every placed cell and filler where it is
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus FIRM
    }
}

# Route the nets that the ECO changed
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
source $::env(COUNTERS_ROUTE_HOOK)
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

write_db $stage_dir/$design.odb
puts "route: done"

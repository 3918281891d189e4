# Routed timing repair

# Read the kit's extraction rules, which the layout tool takes for every extraction of the repair
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Repair hold and setup in rounds, each routed and extracted again
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Buffer each net that breaks a slew or capacitance limit on the slow corner's wires
# A net within 12% of its capacitance limit on nominal wires breaks it at the slow corner, and the repair above
# does not see that. A hold delay cell driving a long wire is the usual case, so the new buffer goes beside the
# driver, takes the wire and leaves the driver's delay in place.
proc limit_violating_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set name [string map {\\ ""} $name]
        set slash [string last / $name]
        if {$slash < 0} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
        dict set nets [$net getName] $net
    }
    close $file
    return [dict values $nets]
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Read the wires with 5% more capacitance than the slow corner's, since sign-off's extraction gave the worst nets
# a few percent more than the layout tool's
proc read_limit_parasitics {work_dir} {
    set scale $::env(CORNER_CAPACITANCE_SCALE)
    set ::env(CORNER_CAPACITANCE_SCALE) [dict map {corner factor} $scale {
        expr {$corner eq "slow" ? $factor * 1.05 : $factor}
    }]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    read_corner_parasitics $work_dir
    set ::env(CORNER_CAPACITANCE_SCALE) $scale
}

read_limit_parasitics $stage_dir/limits
report_check_types -max_slew -max_capacitance -violators -digits 4 > $reports/limits_before.rpt
set limit_nets [limit_violating_nets $reports/limits_before.rpt]
puts "routed repair: [llength $limit_nets] nets break a slew or capacitance limit on the slow corner's wires"
if {[llength $limit_nets] > 0} {
    set block [ord::get_db_block]
    set held [list]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach net $limit_nets {
        set place [list]
        set location [net_driver_location $net]
        if {$location ne ""} {
            lassign $location x y
            set place [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] {*}$place \
            -buffer_name limit_buffer -net_name limit_buffer
        puts "routed repair: [$net getName] buffered"
    }
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]]
    puts "routed repair: $result"
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    read_limit_parasitics $stage_dir/limits
    report_check_types -max_slew -max_capacitance -violators -digits 4 > $reports/limits_after.rpt
    set left [llength [limit_violating_nets $reports/limits_after.rpt]]
    puts "routed repair: $left nets break a slew or capacitance limit after buffering"
}

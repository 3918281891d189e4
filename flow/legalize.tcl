# Placement legalization

source [file dirname [info script]]/load.tcl
set reports $stage_dir/reports
file mkdir $reports

# Repair slew, capacitance and fanout
estimate_parasitics -placement
if {[info exists ::env(REPAIR_DESIGN_HOOK)]} {
    source $::env(REPAIR_DESIGN_HOOK)
} else {
    repair_design
}

# Note setup before timing repair
puts "legalize: setup before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports/wns_before_repair.rpt
report_tns -max -digits 3 >> $reports/wns_before_repair.rpt

# Repair setup, hold waits for the clock tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

# Report timing, setup binding at the slow corner
estimate_parasitics -placement
puts "legalize: setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports/wns.rpt
report_tns -max -digits 3 >> $reports/wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 > $reports/worst_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 >> $reports/worst_paths.rpt
report_checks -path_delay max -scenes slow -through [get_ports {chain_* ts_*}] -group_path_count 10 -sort_by_slack -format end -digits 3 > $reports/sibling_ports.rpt
puts "legalize: hold"
report_worst_slack -min -digits 3
report_worst_slack -min -digits 3 >> $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "legalize: done"

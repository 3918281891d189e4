# Global route

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/cell_counts.tcl
set reports $stage_dir/reports
file mkdir $reports

# Leave part of each layer to the detailed router
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
file delete -force $reports/first_congestion.rpt
global_route -congestion_report_file $reports/first_congestion.rpt -congestion_iterations 100 -allow_congestion -verbose

# Repair antennas with diodes, keeping a margin under the ratios
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect

# Repair timing on the routes in both modes at the slow and fast corners
estimate_parasitics -global_routing
report_stage_timing $reports/before_repair "global route before repair"
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
file delete -force $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion
global_connect
check_antennas -report_file $reports/antennas.rpt

# Count the gcell edges still over capacity
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr overflow
        }
    }
    close $report
}
puts "global route: $overflow gcell edges over capacity"

# Report
write_guides $stage_dir/route.guide
estimate_parasitics -global_routing
report_stage_timing $reports "global route"
report_design_area
report_design_area > $reports/area.rpt
write_cell_counts $reports/cells.rpt

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "global route: done"

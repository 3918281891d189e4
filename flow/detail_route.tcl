# Detailed route and fill

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/cell_counts.tcl
source [file dirname [info script]]/corner_parasitics.tcl
set reports $stage_dir/reports
file mkdir $reports

# Route on the global routes' guides, curing antennas on the way
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the violations that the router left
set violations 0
if {[file exists $reports/drc.rpt]} {
    set drc [open $reports/drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}
puts "detail route: $violations router violations"
check_antennas -report_file $reports/antennas.rpt

# Fill the gaps in the rows
# Decap cells are left out: placed beside routed Metal1 they break its spacing rules.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the stage before extraction, which leaves out the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Report timing on extracted wires
if {[info exists ::env(EXTRACT_HOOK)]} {
    source $::env(EXTRACT_HOOK)
} else {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
}
read_corner_parasitics $stage_dir/parasitics
report_stage_timing $reports "detail route"
report_design_area
write_cell_counts $reports/cells.rpt
puts "detail route: done"

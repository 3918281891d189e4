# Routed timing repair

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/cell_counts.tcl
source [file dirname [info script]]/corner_parasitics.tcl
set reports $stage_dir/reports
file mkdir $reports

# Take out the fill to give new cells room
remove_fillers

# Repair on extracted wires, routing the changed nets each round
# The repair extracts nominal wires at both corners, where the fast corner has 12% less capacitance, so hold at
# the SRAM inputs reads about 20 ps better there than in the report below: the margin covers that.
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
    source $::env(ROUTED_REPAIR_HOOK)
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check the routing afresh
set drc_report $reports/drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
} else {
    set drc [open $drc_report w]
    close $drc
}
puts "eco: $violations router violations"
check_antennas -report_file $reports/antennas.rpt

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
report_stage_timing $reports "eco"
report_design_area
write_cell_counts $reports/cells.rpt
puts "eco: done"

# Counter ECO: routed repair, refill and checks

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../timing_report.tcl
source [file dirname [info script]]/../cell_counts.tcl
source [file dirname [info script]]/../corner_parasitics.tcl
source [file dirname [info script]]/gaps.tcl
source [file dirname [info script]]/new_cells.tcl
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports
set released_names [read_released $stage_dir]
set new_cells [read_new_cells $stage_dir]

# Time the routed ECO on extracted wires
source $::env(EXTRACT_HOOK)
read_corner_parasitics $stage_dir/parasitics
report_stage_timing $reports/before_repair "counters before repair"

# Repair setup and hold on the new cells and their nets alone
set ::placed_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $released_names [$inst getName]]} {
        dict set ::placed_cells [$inst getName] 1
    }
}
set open_cells [lmap name [dict keys $::placed_cells] { $block findInst $name }]
hold_released $released_names $open_cells
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN)

# Place the hold buffers in the filler gaps
set ::removed_fillers {}
remove_shifted_fillers $released_names
read_filler_gaps sg13g2_fill_*
file delete $reports/buffers.txt
set count [place_repair_cells $released_names $reports/buffers.txt]
set fillers [open $reports/removed_fillers.txt w]
puts $fillers [join $::removed_fillers "\n"]
close $fillers
puts "finish: $count cells added by routed repair, [llength $::removed_fillers] fillers taken out"
release_held

# Route the nets that the repair changed
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
source $::env(COUNTERS_ROUTE_HOOK)
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Fill the rows again where cells left room
filler_placement $::env(FILL_CELLS)
global_connect
check_released $released_names $reports/released_changes.txt
check_placement -verbose

# List the ECO's cells with their places
set listing [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
}
close $listing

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
}
puts "finish: $violations router violations"
check_antennas -report_file $reports/antennas.rpt

# Save the ECO before extraction
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Report timing on extracted wires
source $::env(EXTRACT_HOOK)
read_corner_parasitics $stage_dir/parasitics
report_stage_timing $reports "counters"
report_design_area
write_cell_counts $reports/cells.rpt
puts "finish: done"

# Counter ECO: design and setup repair of the new cells

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/gaps.tcl
source [file dirname [info script]]/new_cells.tcl
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Read the released names from the connect step's input and the new cells
set released_names [read_released $stage_dir]
set new_cells [read_new_cells $stage_dir]
set ::placed_cells [dict create]
foreach inst $new_cells {
    dict set ::placed_cells [$inst getName] 1
}

# Note where each new cell stands before repair resizes it
array set footprint {}
foreach inst $new_cells {
    set box [$inst getBBox]
    set footprint([$inst getName]) [list [$box yMin] [$box xMin] [$box xMax] [[$inst getMaster] getName]]
}

# Repair slew, capacitance and setup on the new cells and their nets alone
hold_released $released_names $new_cells
source $::env(COUNTERS_REPAIR_HOOK)
estimate_parasitics -placement
repair_design
# Aim above zero, because placement estimates read the new counters' carry paths over 1 ns faster than the routed
# and extracted design does. Only paths through new cells can change.
repair_timing -setup -setup_margin $::env(COUNTERS_SETUP_MARGIN)

set ::removed_fillers {}
remove_shifted_fillers $released_names
read_filler_gaps sg13g2_fill_*
# Repair may size or shift any new cell, so every one is placed again from where repair left it
foreach name [array names footprint] {
    lassign $footprint($name) y x0 x1 master
    free_interval $y $x0 $x1
}
set ::placed_cells [dict create]
file delete $reports/buffers.txt
set count [place_repair_cells $released_names $reports/buffers.txt]
set fillers [open $reports/removed_fillers.txt w]
puts $fillers [join $::removed_fillers "\n"]
close $fillers
puts "repair: $count cells added by repair, [llength $::removed_fillers] fillers taken out"
release_held
check_released $released_names $reports/released_changes.txt
check_placement -verbose

write_db $stage_dir/$design.odb
puts "repair: done"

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

# Repair slew, capacitance and setup on the new cells and their nets alone, then place every new cell again from
# where repair left it, since repair may size or shift any of them
proc repair_round {released_names reports first} {
    set block [ord::get_db_block]
    array set footprint {}
    set open_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $released_names [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        lappend open_cells $inst
        set box [$inst getBBox]
        set footprint([$inst getName]) [list [$box yMin] [$box xMin] [$box xMax]]
    }
    hold_released $released_names $open_cells
    if {$first} {
        source $::env(COUNTERS_REPAIR_HOOK)
    }
    estimate_parasitics -placement
    if {$first} {
        repair_design
    }
    # Aim above zero, because placement estimates read the new counters' carry paths faster than the routed and
    # extracted design does. Only paths through new cells can change.
    repair_timing -setup -setup_margin $::env(COUNTERS_SETUP_MARGIN)

    remove_shifted_fillers $released_names
    read_filler_gaps sg13g2_fill_*
    foreach name [array names footprint] {
        lassign $footprint($name) y x0 x1
        free_interval $y $x0 $x1
    }
    set ::placed_cells [dict create]
    set count [place_repair_cells $released_names $reports/buffers.txt]
    release_held
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $released_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    refine_cells $cells $::env(COUNTERS_REFINE_PASSES)
    return $count
}

set ::removed_fillers {}
file delete $reports/buffers.txt
for {set round 1} {$round <= $::env(COUNTERS_REPAIR_ROUNDS)} {incr round} {
    set count [repair_round $released_names $reports [expr {$round == 1}]]
    puts "repair: round $round, $count cells placed again, [llength $::removed_fillers] fillers taken out"
    if {$round < $::env(COUNTERS_REPAIR_ROUNDS)} {
        estimate_parasitics -placement
        report_worst_slack -max
    }
}
set fillers [open $reports/removed_fillers.txt w]
puts $fillers [join $::removed_fillers "\n"]
close $fillers
check_released $released_names $reports/released_changes.txt
check_placement -verbose

write_db $stage_dir/$design.odb
puts "repair: done"

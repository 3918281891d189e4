# Counter ECO: placement of the new cells

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/gaps.tcl
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Read the cells that the connect step added, each at the centre of its neighbours
set new_cells {}
set added [open [file dirname $stage_dir]/connect/reports/added.txt]
foreach line [split [read $added] "\n"] {
    if {$line ne ""} {
        lappend new_cells [$block findInst [lindex [split $line " "] 0]]
    }
}
close $added

# Place each in the nearest run of fillers, taking out only the fillers it covers
set ::removed_fillers {}
read_filler_gaps sg13g2_fill_*
set report [open $reports/placement.txt w]
set total 0.0
set worst 0.0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set distance [place_in_gap $inst $x $y]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
    puts $report "[$inst getName] [$inst getLocation] [format %.2f $distance]"
}
close $report

# Shorten the new cells' wires from each other's legal places
refine_cells $new_cells $::env(COUNTERS_REFINE_PASSES)
set fillers [open $reports/removed_fillers.txt w]
puts $fillers [join $::removed_fillers "\n"]
close $fillers
puts "place: [llength $new_cells] cells placed, [llength $::removed_fillers] fillers taken out, mean move [format %.2f [expr {$total / max(1, [llength $new_cells])}]] um, largest [format %.2f $worst] um"
check_placement -verbose

write_db $stage_dir/$design.odb
puts "place: done"

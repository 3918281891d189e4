# Floorplan

source [file dirname [info script]]/load.tcl
source $::env(FLOORPLAN_NUMBERS)

# Outline and rows
puts "floorplan: die $die_area, core $core_area"
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)

# Tracks on the cells' grid
set pitch_x $::env(TRACK_PITCH_X)
set pitch_y $::env(TRACK_PITCH_Y)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [expr {$pitch_x / 2}] -x_pitch $pitch_x -y_offset [expr {$pitch_y / 2}] -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "floorplan: done"

# Global placement

source [file dirname [info script]]/load.tcl

# Spread the cells for timing and routes
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "global placement: done"

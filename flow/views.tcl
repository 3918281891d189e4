# Hand-off views

set mode $::env(VIEWS_MODE)
set ::timing_modes $mode
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_parasitics.tcl
set_mode $mode
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Write the abstract and the netlist
if {$::env(VIEWS_PART) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"

    # Leave out the fill cells, which have no pins
    write_verilog -remove_cells $::env(FILL_CELLS) $views_dir/$design.v
    puts "views: wrote $views_dir/$design.v"
    exit
}

# Extract the routed wires of the corner, with the capacitance scaled to it
set spef_file $views_dir/${design}_$corner.spef
if {$::env(VIEWS_PART) eq "parasitics"} {
    if {[info exists ::env(EXTRACT_HOOK)]} {
        source $::env(EXTRACT_HOOK)
    } else {
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    }
    write_spef $stage_dir/$design.spef
    set scale [dict get $::env(CORNER_CAPACITANCE_SCALE) $corner]
    write_scaled_spef $stage_dir/$design.spef $spef_file $scale
    file delete $stage_dir/$design.spef
    puts "views: wrote $spef_file, capacitance x $scale"
    exit
}

# Time the mode at the corner on its wires
read_spef $spef_file
report_parasitic_annotation

# Write the timing model of the mode
set lib_file $views_dir/${design}_${mode}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $lib_file
puts "views: wrote $lib_file"

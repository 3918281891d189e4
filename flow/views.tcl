# Hand-off views

set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Write the abstract and the netlist, in a session of their own
if {$::env(VIEWS_PART) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"

    # Leave out the fill cells, which have no pins
    write_verilog -remove_cells $::env(FILL_CELLS) $views_dir/$design.v
    puts "views: wrote $views_dir/$design.v"
    exit
}

# Give the cut layers the kit's via resistance
# The platform's wire settings leave 2 ohm a via in the database for estimates, and the extraction takes that,
# while the kit's technology LEF gives 20 ohm (Via1 to Via4). With 2 ohm, ports on long nets with via stacks came
# out up to 0.2 ns faster than on the sign-off extraction.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $tech_lef] "\n"] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {[regexp {^END\s} $line]} {
        set layer ""
    }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            puts "views: $layer $ohms ohm a cut"
        }
    }
}
close $tech_lef

# Extract the routed wires at nominal values
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/$design.spef

# Scale the capacitance to the corner
# The kit's rules hold one model, so the slow and fast wires are the nominal extraction with capacitance 12% above
# and below it, the spread that the sign-off command applies to this kit.
set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
set spef_file $views_dir/${design}_$corner.spef
set nominal [open $stage_dir/$design.spef]
set scaled [open $spef_file w]
set unit_found 0
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
        set unit_found 1
        break
    }
    puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
if {!$unit_found} {
    error "views: $stage_dir/$design.spef has no *C_UNIT line"
}
file delete $stage_dir/$design.spef
puts "views: wrote $spef_file, capacitance x $scale"

# Time the corner on its wires
read_spef $spef_file
report_parasitic_annotation

# Write the timing model
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $lib_file
puts "views: wrote $lib_file"

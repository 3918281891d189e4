# Wire and via values

# Take the platform's layer values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Give every cut layer the technology LEF's resistance
# The platform's values give Via1 to Via4 2 ohm a cut, where the technology LEF and the sign-off extraction give 20.
# Estimates read the value set here, and extraction reads the database's, so both are set.
set tech [ord::get_db_tech]
set tech_lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set cuts {}
foreach line [split [read $tech_lef] "\n"] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {[regexp {^END\s} $line]} {
        set layer ""
    }
    if {$layer eq "" || ![regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        continue
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
        continue
    }
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    $tech_layer setResistance $ohms
    lappend cuts "$layer [$tech_layer getResistance]"
}
close $tech_lef
if {[llength $cuts] < 5} {
    error "wire values: found [llength $cuts] cut layers with a resistance in the technology LEF"
}
puts "wire values: ohm a cut [join $cuts {, }]"

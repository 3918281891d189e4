# Clock gates

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set scan_enable $::env(SCAN_ENABLE_PORT)

# Find the gates that the clock_gate wrapper places
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_MASTER)} {
        lappend gates $inst
    }
}
puts "clock gates: [llength $gates] instances of $::env(CLOCK_GATE_MASTER)"

# Check that each test enable comes from the scan enable port
foreach inst $gates {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getName] ne $scan_enable} {
        error "clock gates: [$inst getName] has its test enable off $scan_enable"
    }
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr loads
        }
    }
    puts "clock gates: [$inst getName] drives $loads pins"
}

# Keep the gates from resizing and removal
foreach inst $gates {
    set_dont_touch [$inst getName]
}

# Keep the reset bypass muxes, the cells that test_mode selects
# Each is a single mux cell so that the reset cannot glitch while test_mode and the pin change together.
set bypass 0
foreach iterm [[$block findNet $::env(TEST_MODE_PORT)] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(RESET_BYPASS_MASTER)} {
        set_dont_touch [$inst getName]
        incr bypass
    }
}
puts "clock gates: $bypass reset bypass muxes kept"
if {$bypass == 0} {
    error "clock gates: no $::env(RESET_BYPASS_MASTER) on $::env(TEST_MODE_PORT)"
}

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "clock gates: done"

# Parasitics at each corner

# Copy a SPEF with its capacitance unit scaled
proc write_scaled_spef {nominal scaled factor} {
    set input [open $nominal]
    set output [open $scaled w]
    set unit_found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
            set unit_found 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$unit_found} {
        error "corner parasitics: $nominal has no *C_UNIT line"
    }
}

# Time each scene on the extracted wires scaled to its corner
# The kit's rules hold one nominal model, so the slow and fast wires take its capacitance 12% up and down, the
# spread that the sign-off extraction applies to this kit. Timing both corners on nominal wires read hold at the
# fast corner about 20 ps better than sign-off.
proc read_corner_parasitics {work_dir {only_corner ""}} {
    file mkdir $work_dir
    set nominal $work_dir/nominal.spef
    write_spef $nominal

    # Read one corner's wires for the whole session
    if {$only_corner ne ""} {
        set factor [dict get $::env(CORNER_CAPACITANCE_SCALE) $only_corner]
        write_scaled_spef $nominal $work_dir/$only_corner.spef $factor
        read_spef $work_dir/$only_corner.spef
        puts "corner parasitics: $only_corner on wires with capacitance x $factor"
        file delete $nominal $work_dir/$only_corner.spef
        return
    }

    # Read each scene's corner
    foreach scene [sta::scenes] {
        set name [$scene name]
        set corner [lindex [split $name _] end]
        set factor [dict get $::env(CORNER_CAPACITANCE_SCALE) $corner]
        set scaled $work_dir/$corner.spef
        if {![file exists $scaled]} {
            write_scaled_spef $nominal $scaled $factor
        }
        read_spef -corner $name $scaled
        puts "corner parasitics: $name on wires with capacitance x $factor"
    }
    foreach spef [glob -nocomplain $work_dir/*.spef] {
        file delete $spef
    }
}

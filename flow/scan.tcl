# Scan flop swap

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Read the scan twin of each flop
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    set twin($plain) [$db findMaster $scan]
    if {$twin($plain) eq "NULL"} {
        error "scan: no master $scan"
    }
}

# Find the scan enable net
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    error "scan: no net $::env(SCAN_ENABLE_PORT)"
}

# Swap each flop for its twin with the same name and nets
# odb refuses swapMaster between masters with different pin counts, so each flop is made again.
set flops {}
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} {
        lappend flops $inst
    }
}
puts "scan: swapping [llength $flops] flops"
set count 0
foreach inst $flops {
    set name [$inst getName]
    set master $twin([[$inst getMaster] getName])
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }

    # Hold each flop while shifting until the chains are stitched
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $pins Q]
    incr count
}
puts "scan: swapped $count flops"

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} {
        incr plain
    }
}
if {$plain} {
    error "scan: $plain plain flops left"
}

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "scan: done"

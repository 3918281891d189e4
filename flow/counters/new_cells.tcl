# Cells and nets of the ECO

# Read the names of the cells that the connect step added
proc read_new_cells {stage_dir} {
    set block [ord::get_db_block]
    set cells {}
    set added [open [file dirname $stage_dir]/connect/reports/added.txt]
    foreach line [split [read $added] "\n"] {
        if {$line ne ""} {
            lappend cells [$block findInst [lindex [split $line " "] 0]]
        }
    }
    close $added
    return $cells
}

# Hold every cell and net of the released design but the nets that new cells drive or load
proc hold_released {released_names new_cells} {
    set block [ord::get_db_block]
    set open_nets [dict create]
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set open_nets [$net getName] 1
            }
        }
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $released_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend held_insts [$inst getName]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]]} {
            lappend held_nets [$net getName]
        }
    }
    foreach name $held_insts {
        set inst [$block findInst $name]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
    }
    foreach name $held_nets {
        [$block findNet $name] setDoNotTouch 1
    }
    puts "hold: [llength $held_insts] cells and [llength $held_nets] nets held, [dict size $open_nets] nets open to repair"
}

# Place every cell that is neither released nor placed in a filler gap
proc place_repair_cells {released_names report_file} {
    set block [ord::get_db_block]
    set report [open $report_file a]
    set count 0
    set waiting {}
    foreach inst [$block getInsts] {
        if {[dict exists $released_names [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $::placed_cells [$inst getName]]} {
            lappend waiting [$inst getName]
        }
    }
    foreach name $waiting {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set distance [place_in_gap $inst $x $y]
        dict set ::placed_cells [$inst getName] 1
        puts $report "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [format %.2f $distance]"
        incr count
    }
    close $report
    return $count
}

# Read the released cells with their masters and places
proc read_released {stage_dir} {
    set released [dict create]
    set names [open [file dirname $stage_dir]/connect/reports/released.txt]
    foreach line [split [read $names] "\n"] {
        if {$line ne ""} {
            set fields [split $line " "]
            dict set released [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $names
    return $released
}

# List released logic cells that are gone, resized or moved; fillers aside
proc check_released {released report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    set changes 0
    dict for {name entry} $released {
        lassign $entry master x y
        if {[string match sg13g2_fill_* $master]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts $report "removed $name $master"
        } elseif {[[$inst getMaster] getName] ne $master} {
            puts $report "resized $name $master [[$inst getMaster] getName]"
        } elseif {[$inst getLocation] ne [list $x $y]} {
            puts $report "moved $name $master $x $y [$inst getLocation]"
        } else {
            continue
        }
        incr changes
    }
    close $report
    puts "check: $changes released logic cells removed, resized or moved"
    return $changes
}

# Free the released design again once the ECO's cells are placed
proc release_held {} {
    set block [ord::get_db_block]
    foreach inst $::locked_cells {
        if {![catch {$inst getName}]} {
            $inst setPlacementStatus PLACED
        }
    }
    set ::locked_cells {}
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}
set ::locked_cells {}

# Take out the fillers that repair's legalizer shifted; the rows are refilled after routing
proc remove_shifted_fillers {released} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]] || ![dict exists $released [$inst getName]]} {
            continue
        }
        lassign [dict get $released [$inst getName]] master x y
        if {[$inst getLocation] ne [list $x $y]} {
            lappend ::removed_fillers [$inst getName]
            odb::dbInst_destroy $inst
            incr count
        }
    }
    puts "check: $count fillers shifted by repair taken out"
}

# Port registers at the side pins

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set depth [expr {round($::env(PORT_REGISTER_DEPTH) * 1000)}]
set inset [expr {round($::env(PORT_REGISTER_INSET) / $::env(TRACK_PITCH_X)) * round($::env(TRACK_PITCH_X) * 1000)}]

# Follow a net back through buffers and inverters to the register that drives it
proc driving_register {net} {
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Find the registers behind the output pins on the west and east edges
# The timestamp register and the east chain slice drive the east pins, so the crossing of the macro falls on the input side.
set registers(west) {}
set registers(east) {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        continue
    }
    set inst [driving_register [$bterm getNet]]
    if {$inst eq ""} {
        error "port registers: no register drives [$bterm getName]"
    }
    lappend registers($side) [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take each register to the nearest row beside its pin that has room, packed inwards from a short inset
# The inset leaves the wires from the registers to their pins room to step between rows beside the edge.
foreach side {west east} {
    array unset used
    set rows [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]
    foreach entry [lsort -integer -index 1 $registers($side)] {
        lassign $entry inst pin_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        foreach candidate $rows {
            lassign $candidate row row_y
            set row_box [$row getBBox]
            if {$side eq "west" ? [$row_box xMin] > [$core xMin] : [$row_box xMax] < [$core xMax]} {
                continue
            }
            set taken [expr {[info exists used($row_y)] ? $used($row_y) : 0}]
            if {$taken + $width > $depth} {
                continue
            }
            set distance [expr {abs($row_y + $height / 2 - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $row_y $taken]
            }
        }
        if {$best eq ""} {
            error "port registers: no room for [$inst getName] beside the $side pins"
        }
        lassign $best distance row row_y taken
        set x [expr {$side eq "west" ? [$core xMin] + $inset + $taken : [$core xMax] - $inset - $taken - $width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set used($row_y) [expr {$taken + $width}]
    }
    puts "port registers: [llength $registers($side)] registers at the $side pins"
}

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "port registers: done"

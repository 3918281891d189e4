# Placement of ECO cells in the filler gaps

# Collect each row's runs of adjacent filler cells
proc read_filler_gaps {filler_pattern} {
    set block [ord::get_db_block]
    set ::row_height 0
    array unset ::row_orient
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set ::row_orient($y) [$row getOrient]
        set ::row_site_width [[$row getSite] getWidth]
        set ::row_height [[$row getSite] getHeight]
    }
    set ::row_ys [lsort -integer [array names ::row_orient]]
    array unset ::gaps
    array set pieces {}
    foreach inst [$block getInsts] {
        if {![string match $filler_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend pieces([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
    foreach y [array names pieces] {
        set runs {}
        set start ""
        foreach piece [lsort -integer -index 0 $pieces($y)] {
            lassign $piece x0 x1 inst
            if {$start ne "" && $x0 == $end} {
                set end $x1
                lappend members $inst
                continue
            }
            if {$start ne ""} {
                lappend runs [list $start $end $members]
            }
            set start $x0
            set end $x1
            set members [list $inst]
        }
        if {$start ne ""} {
            lappend runs [list $start $end $members]
        }
        set ::gaps($y) $runs
    }
}

# Place a cell in the nearest gap that holds it, taking out the fillers under it
proc place_in_gap {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost ""
    foreach y $::row_ys {
        set row_cost [expr {abs($y - $target_y)}]
        if {$best ne "" && $row_cost >= $best_cost} {
            continue
        }
        if {![info exists ::gaps($y)]} {
            continue
        }
        set index 0
        foreach run $::gaps($y) {
            lassign $run x0 x1 members
            if {$x1 - $x0 >= $width} {
                set x [expr {min(max($target_x, $x0), $x1 - $width)}]
                set x [expr {$x0 + (($x - $x0) / $::row_site_width) * $::row_site_width}]
                set cost [expr {$row_cost + abs($x - $target_x)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $y $index $x]
                    set best_cost $cost
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "gaps: no room for [$inst getName]"
    }
    lassign $best y index x
    lassign [lindex $::gaps($y) $index] x0 x1 members

    # Take out the fillers that the cell covers and split the run
    set left {}
    set right {}
    set left_end $x0
    set right_start $x1
    foreach filler $members {
        set box [$filler getBBox]
        if {[$box xMax] <= $x} {
            lappend left $filler
        } elseif {[$box xMin] >= $x + $width} {
            lappend right $filler
            set right_start [expr {min($right_start, [$box xMin])}]
        } else {
            lappend ::removed_fillers [$filler getName]
            odb::dbInst_destroy $filler
        }
    }
    if {[llength $left]} {
        set left_end [tcl::mathfunc::max {*}[lmap filler $left { [$filler getBBox] xMax }]]
    }
    set runs [lreplace $::gaps($y) $index $index]
    if {[llength $right]} {
        set runs [linsert $runs $index [list $right_start $x1 $right]]
    }
    if {[llength $left]} {
        set runs [linsert $runs $index [list $x0 $left_end $left]]
    }
    set ::gaps($y) $runs

    $inst setOrient $::row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [expr {$best_cost / 1000.0}]
}

# Give a vacated footprint back to its row's runs, joined to the runs that it touches
proc free_interval {y x0 x1} {
    set runs {}
    set members {}
    foreach run [lsort -integer -index 0 [concat [expr {[info exists ::gaps($y)] ? $::gaps($y) : {}}] [list [list $x0 $x1 {}]]]] {
        lassign $run start end fillers
        if {[llength $runs] && [lindex $runs end 1] >= $start} {
            lassign [lindex $runs end] last_start last_end last_fillers
            set runs [lreplace $runs end end [list $last_start [expr {max($last_end, $end)}] [concat $last_fillers $fillers]]]
        } else {
            lappend runs $run
        }
    }
    set ::gaps($y) $runs
}

# Half perimeter of a net's pins, leaving out scan pins and the cells in skip
proc net_length {net {skip {}}} {
    set box {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] in {SCD SCE} || $inst in $skip} {
            continue
        }
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    if {$box eq ""} {
        return ""
    }
    return $box
}

# Signal and clock nets of a cell that its place can shorten
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SCD SCE}} {
            continue
        }
        if {[llength [$net getITerms]] > 64 || [llength [$net getBTerms]]} {
            continue
        }
        lappend nets $net
    }
    return [lsort -unique $nets]
}

# Wire length of a set of nets
proc cells_length {nets} {
    set total 0
    foreach net $nets {
        set box [net_length $net]
        if {$box ne ""} {
            lassign $box x0 y0 x1 y1
            set total [expr {$total + $x1 - $x0 + $y1 - $y0}]
        }
    }
    return $total
}

# Move each cell to the gap nearest the median of its nets' other pins, keeping the move only where the wire
# length of its nets falls. The first legal places go by where each cell's neighbours wanted to be, so chains of new
# cells zig-zag between gaps until they are placed again from each other's legal places.
proc refine_cells {cells passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set moved 0
        set gain 0
        foreach inst $cells {
            set nets [cell_nets $inst]
            set xs {}
            set ys {}
            foreach net $nets {
                set box [net_length $net [list $inst]]
                if {$box ne ""} {
                    lassign $box x0 y0 x1 y1
                    lappend xs $x0 $x1
                    lappend ys $y0 $y1
                }
            }
            if {![llength $xs]} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set target_x [expr {[lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] - $width / 2}]
            set target_y [expr {[lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]] - $height / 2}]
            lassign [$inst getLocation] old_x old_y
            if {abs($target_x - $old_x) + abs($target_y - $old_y) < $height} {
                continue
            }
            set before [cells_length $nets]
            set box [$inst getBBox]
            free_interval [$box yMin] [$box xMin] [$box xMax]
            place_in_gap $inst $target_x $target_y
            set after [cells_length $nets]
            if {$after < $before} {
                incr moved
                set gain [expr {$gain + $before - $after}]
                continue
            }
            set box [$inst getBBox]
            free_interval [$box yMin] [$box xMin] [$box xMax]
            place_in_gap $inst $old_x $old_y
        }
        puts "refine: pass $pass, $moved cells moved, wire length [format %.1f [expr {$gain / 1000.0}]] um shorter"
        if {!$moved} {
            break
        }
    }
}

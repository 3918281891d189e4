# Capture registers at the SRAM read pins

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set row_count $::env(CAPTURE_REGISTER_ROWS)
set reach [expr {round($::env(CAPTURE_REGISTER_REACH) * 1000)}]

# Find the register that a read data pin drives with nothing between
proc capture_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![[$inst getMaster] isSequential]} {
        return ""
    }
    return $inst
}

# Find a free place for a cell of some width in a row segment, nearest a wanted x
proc free_x {segment wanted width} {
    lassign $segment x0 x1 site taken
    set wanted [expr {$x0 + round(double($wanted - $x0) / $site) * $site}]
    set candidates [list $wanted]
    foreach interval $taken {
        lassign $interval left right
        lappend candidates [expr {$x0 + int(ceil(double($right - $x0) / $site)) * $site}]
        lappend candidates [expr {$x0 + int(floor(double($left - $width - $x0) / $site)) * $site}]
    }
    set best ""
    foreach x $candidates {
        if {$x < $x0 || $x + $width > $x1} {
            continue
        }
        set clear 1
        foreach interval $taken {
            lassign $interval left right
            if {$x < $right && $x + $width > $left} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
            set best $x
        }
    }
    return $best
}

# Note the cells placed already, such as the port registers
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
        lappend placed [$inst getBBox]
    }
}

# Place each SRAM's capture registers in the rows facing its pin edge, each as near its pin as room allows
# Fix them before global placement, which otherwise pulls them hundreds of microns towards their loads in the lane,
# because the read path has only about 0.45 ns to spare at the slow corner.
set total 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$sram getName]
    set box [$sram getBBox]

    # Pair every read data pin with its register and find the pin edge
    set pairs {}
    set edges {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set register [capture_register $iterm]
        if {$register eq ""} {
            error "capture registers: $name/[[$iterm getMTerm] getName] drives no lone register"
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] <= [$box yMin]} {
            lappend edges south
        } elseif {[$pin yMax] >= [$box yMax]} {
            lappend edges north
        } else {
            error "capture registers: $name/[[$iterm getMTerm] getName] is on neither the south nor the north edge"
        }
        lappend pairs [list $register [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    set edges [lsort -unique $edges]
    if {![llength $pairs] || [llength $edges] != 1} {
        error "capture registers: $name has [llength $pairs] read data pins on edges {$edges}"
    }
    set edge [lindex $edges 0]

    # Take the nearest rows beyond the keep-out on the pin edge, in segments that overlap the SRAM
    set levels {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$edge eq "south" ? [$row_box yMax] > [$box yMin] : [$row_box yMin] < [$box yMax]} {
            continue
        }
        lappend levels [expr {$edge eq "south" ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
    }
    set levels [lrange [lsort -integer -unique $levels] 0 $row_count-1]
    if {[llength $levels] < $row_count} {
        error "capture registers: $name has [llength $levels] rows beyond its $edge edge"
    }
    set segments {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set level [expr {$edge eq "south" ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
        if {$level ni $levels || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set taken {}
        foreach cell $placed {
            if {[$cell yMin] < [$row_box yMax] && [$cell yMax] > [$row_box yMin]} {
                lappend taken [list [$cell xMin] [$cell xMax]]
            }
        }
        lappend segments [list $row [list [$row_box xMin] [$row_box xMax] [[$row getSite] getWidth] $taken]]
    }

    # Place the registers in pin order, each where its distance to its pin is least
    set farthest 0
    foreach pair [lsort -integer -index 1 $pairs] {
        lassign $pair register pin_x pin_y
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set best ""
        for {set index 0} {$index < [llength $segments]} {incr index} {
            lassign [lindex $segments $index] row segment
            set x [free_x $segment [expr {$pin_x - $width / 2}] $width]
            if {$x eq ""} {
                continue
            }
            set row_y [[$row getBBox] yMin]
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $index $x]
            }
        }
        if {$best eq ""} {
            error "capture registers: no room for [$register getName] within $::env(CAPTURE_REGISTER_REACH) um of its pin\
                in $row_count rows beyond the $edge edge of $name"
        }
        lassign $best distance index x
        lassign [lindex $segments $index] row segment
        set row_y [[$row getBBox] yMin]
        $register setOrient [$row getOrient]
        $register setLocation $x $row_y
        $register setPlacementStatus FIRM
        lset segments $index 1 3 [concat [lindex $segment 3] [list [list $x [expr {$x + $width}]]]]
        set farthest [expr {max($farthest, $distance)}]
    }
    incr total [llength $pairs]
    puts "capture registers: [llength $pairs] at the $edge pins of $name, the farthest\
        [format %.1f [expr {$farthest / 1000.0}]] um from its pin"
}
if {!$total} {
    error "capture registers: found no SRAM"
}

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "capture registers: done, $total registers"

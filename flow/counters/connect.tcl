# Counter ECO: patched cones into the routed database

set ::clock_tree_built 1
set ::timing_modes {func shift}
source [file dirname [info script]]/../load.tcl
source $::env(ECO_CHANGES)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $stage_dir/reports
file mkdir $reports

# Note the released instances, which stay where they are
set released {}
foreach inst [$block getInsts] {
    lappend released [$inst getName]
}
puts "connect: [llength $released] instances in the released database"
set names [open $reports/released.txt w]
foreach inst [$block getInsts] {
    puts $names "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $names

# Find or make the net that a reference names
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
            return $net
        }
        pin - sibling {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "connect: no instance $first"
            }
            set net [[$inst findITerm $second] getNet]
            if {$net eq "NULL"} {
                error "connect: $first/$second has no net"
            }
            return $net
        }
        port {
            return [[$block findBTerm $first] getNet]
        }
        const {
            set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$first ? "L_HI" : "L_LO"}]
            set name eco_counters_tie_[incr ::tie_count]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin] connect $net
            lappend ::new_cells $tie
            return $net
        }
    }
    error "connect: unknown reference $reference"
}
set ::tie_count 0
set ::new_cells {}

# Make the new cells and wire their outputs
foreach entry $eco_cells {
    lassign $entry name master_name register sibling inputs outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "connect: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "connect: could not make $name"
    }
    lappend ::new_cells $inst
    foreach output $outputs {
        lassign $output pin net_name
        [$inst findITerm $pin] connect [eco_net [list new $net_name]]
    }
}

# Wire the inputs of the new cells
set new_registers {}
foreach entry $eco_cells {
    lassign $entry name master_name register sibling inputs outputs
    set inst [$block findInst $name]
    foreach input $inputs {
        set pin [lindex $input 0]
        [$inst findITerm $pin] connect [eco_net [lrange $input 1 end]]
    }
    if {$register} {
        set twin [$block findInst $sibling]
        [$inst findITerm SCE] connect [[$twin findITerm SCE] getNet]
        lappend new_registers [list $inst $twin]
    }
}

# Clock the new flops through a branch of their own on each gated clock tree. A new branch cell, of the same kind as
# the cell that drives a released flop's leaf driver, hangs on that cell's input net, and drives new leaf drivers of
# the released leaf's kind, four flops each, so that the new flops sit as many cells below the gate as the released
# ones. Hung on the released leaves, 16 more sinks took a leaf's slew to 1.0 ns; new leaves on the released branch
# cells broke the fanout limit of 8 there, and leaves of eight flops had 580 ps of slew.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc stronger {master} {
    regsub {_[0-9]+$} $master _4 master
    return $master
}
set clock_report [open $reports/clock.txt w]
array set branch_groups {}
foreach pair $new_registers {
    lassign $pair inst twin
    set leaf [clock_driver [[$twin findITerm CLK] getNet]]
    set branch [clock_driver [[$leaf findITerm A] getNet]]
    foreach cell [list $leaf $branch] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            error "connect: [$twin getName] has no leaf and branch buffer above it"
        }
    }
    set key [[[$branch findITerm A] getNet] getName]|[[$branch getMaster] getName]|[[$leaf getMaster] getName]
    lappend branch_groups($key) $inst
}
set clock_count 0
foreach key [lsort [array names branch_groups]] {
    lassign [split $key |] trunk_name branch_master leaf_master
    set members [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $branch_groups($key)]
    set branch [odb::dbInst_create $block [$db findMaster [stronger $branch_master]] eco_counters_clkbuf_[incr clock_count]]
    set branch_net [odb::dbNet_create $block [$branch getName]_net]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect [$block findNet $trunk_name]
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $branch_net
        }
    }
    lappend ::new_cells $branch
    puts $clock_report "[$branch getName] [[$branch getMaster] getName] from $trunk_name"
    for {set first 0} {$first < [llength $members]} {incr first 4} {
        set leaf [odb::dbInst_create $block [$db findMaster [stronger $leaf_master]] eco_counters_clkbuf_[incr clock_count]]
        set leaf_net [odb::dbNet_create $block [$leaf getName]_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $branch_net
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $leaf_net
            }
        }
        lappend ::new_cells $leaf
        set chunk [lrange $members $first [expr {$first + 3}]]
        foreach inst $chunk {
            [$inst findITerm CLK] connect $leaf_net
        }
        puts $clock_report "  [$leaf getName] [[$leaf getMaster] getName], [llength $chunk] flops"
    }
}
close $clock_report
puts "connect: $clock_count clock buffers added for the new flops"

# Move the changed endpoints onto their new cones
set old_nets {}
set endpoint_report [open $reports/endpoints.txt w]
foreach entry $eco_endpoints {
    lassign $entry kind name pin reference
    if {$kind ne "pin"} {
        error "connect: output port $name changes, which this ECO does not handle"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    lappend old_nets $old_net
    puts $endpoint_report "$name/$pin [$old_net getName] -> [[$iterm getNet] getName]"
}
close $endpoint_report
puts "connect: [llength $eco_endpoints] endpoints moved, [llength $::new_cells] cells added"

# Remove the gates left without a load
set removed {}
set queue [lsort -unique [lmap net $old_nets { $net getName }]]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK" || [string match *lgcp* [$master getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set removed_report [open $reports/removed.txt w]
puts $removed_report [join $removed "\n"]
close $removed_report
puts "connect: [llength $removed] dead cells removed"

# Follow a clock net back through buffers and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set source [$input getNet]
                        break
                    }
                }
            }
        }
        if {$source eq ""} {
            return ""
        }
        set net $source
    }
    return ""
}

# List the released scan flops of each clock domain
set scan_masters [lmap pair $::env(SCAN_FLOP_MAP) { lindex [split $pair :] 1 }]
array set chain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [lsearch -exact $::new_cells $inst] >= 0} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend chain_flops([clock_root [[$inst findITerm CLK] getNet]]) [list $inst $x $y]
}

# Scan input fed by a net, directly or through buffers and delay cells
proc scan_successor {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set through ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} {
                return $iterm
            }
            if {[string match sg13g2_dlygate* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} {
                set through [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$through eq "" || $through eq "NULL"} {
            return ""
        }
        set net $through
    }
    return ""
}

# Stitch each counter's new flops in after the nearest released flop of its domain
set stitch_report [open $reports/scan.txt w]
array set groups {}
foreach pair $new_registers {
    lassign $pair inst twin
    lappend groups([$twin getName]) $inst
}
foreach twin_name [lsort [array names groups]] {
    set twin [$block findInst $twin_name]
    lassign [$twin getLocation] twin_x twin_y
    set root [clock_root [[$twin findITerm CLK] getNet]]
    set ranked [lsort -real -index 1 [lmap candidate $chain_flops($root) {
        lassign $candidate inst x y
        list $inst [expr {abs($x - $twin_x) + abs($y - $twin_y)}]
    }]]

    # Find the scan input that the flop feeds, through the hold buffers of the released chain
    set best ""
    foreach candidate [lrange $ranked 0 31] {
        lassign $candidate inst distance
        set next [scan_successor [[$inst findITerm Q] getNet]]
        if {$next ne ""} {
            set best $inst
            set best_distance $distance
            break
        }
    }
    if {$best eq ""} {
        error "connect: no chain link near [$twin getName]"
    }
    set previous_net [$next getNet]
    set members [lsort -dictionary [lmap inst $groups($twin_name) { $inst getName }]]
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
    }
    $next disconnect
    $next connect $previous_net
    set follower [[$next getInst] getName]
    puts $stitch_report "[llength $members] flops of [file rootname $twin_name] after [$best getName], before $follower ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}
close $stitch_report

# Start each new cell at the centre of the released cells it connects to
set released_set [dict create]
foreach name $released {
    dict set released_set $name 1
}
array set location {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $::new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getITerms]] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $released_set [$neighbour getName]]} {
                    lassign [$neighbour getLocation] x y
                } elseif {[info exists location([$neighbour getName])]} {
                    lassign $location([$neighbour getName]) x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            set location([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $::new_cells {
    if {![info exists location([$inst getName])]} {
        error "connect: no released neighbour for [$inst getName]"
    }
    $inst setLocation {*}$location([$inst getName])
    $inst setPlacementStatus PLACED
}

# Save the connected design
write_db $stage_dir/$design.odb
set new_report [open $reports/added.txt w]
foreach inst $::new_cells {
    puts $new_report "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $new_report
puts "connect: done"

# Clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/cell_counts.tcl
source [file dirname [info script]]/sram_clocks.tcl
set block [ord::get_db_block]
set reports $stage_dir/reports
set max_fanout $::env(CTS_MAX_FANOUT)

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Find each SRAM's clock pin and the registers that capture its read data
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $clock_nets} {
            set clock_pin $iterm
        }
    }
    set captures [sram_capture_registers $inst]
    if {$clock_pin eq "" || ![llength $captures]} {
        error "cts: [$inst getName] has no clock pin on a clock port or no capture registers"
    }
    lappend srams [list $inst $clock_pin $captures]
}

# Take the SRAM clock pins off the clock nets
# The tree builder would clock the SRAMs from a branch of their own, ahead of the registers that capture their read data;
# they join the register tree once it is built.
foreach entry $srams {
    [lindex $entry 1] disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the clock nets"

# Build the trees of both clocks
# The kit's fanout limit of 8 binds the clock nets too, so clusters hold at most 8 sinks.
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
} else {
    clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

# Split a clock root that drives more loads than the fanout limit between buffers of its loads' kind
# The tree builder can leave a small tree with its port driving every leaf buffer directly.
foreach net $clock_nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    set placed [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 1] }]]
    set groups [expr {int(ceil(double([llength $loads]) / $max_fanout))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
        set pins [lmap entry [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $entry 0]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell [$master getName] -load_pins $pins -buffer_name clock_root -net_name clock_root
    }
    puts "cts: root net [$net getName] split between $groups buffers of kind [$master getName]"
}

# Hang each SRAM on the tree beside the registers that capture its read data
# Each SRAM gets a buffer of the leaf drivers' kind at its clock pin, on the lowest net above the leaf drivers of its
# capture registers that has room, nearest the pin first, so that its clock arrives with theirs or a little ahead.
proc distance {box x y} {
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}
set hangers {}
foreach entry $srams {
    lassign $entry inst clock_pin captures
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set leaves {}
    foreach register $captures {
        foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list [distance [[$iterm getInst] getBBox] $pin_x $pin_y] [$iterm getInst]]
            }
        }
    }
    set hung 0
    set candidates [lsort -real -index 0 [lsort -unique $leaves]]
    for {set level 1} {$level <= 3 && !$hung} {incr level} {
        foreach candidate $candidates {
            lassign $candidate gap driver
            set net ""
            set above $driver
            for {set step 0} {$step < $level && $above ne ""} {incr step} {
                set net [input_net $above]
                set above [expr {$net eq "" ? "" : [net_driver $net]}]
            }
            if {$net eq "" || [sink_count $net] >= $max_fanout} {
                continue
            }
            $clock_pin connect $net
            insert_buffer -buffer_cell [[$driver getMaster] getName] \
                -load_pins [get_pins "[$inst getName]/[[$clock_pin getMTerm] getName]"] \
                -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] -buffer_name sram_clock -net_name sram_clock
            puts "cts: [$inst getName] behind a [[$driver getMaster] getName] on [$net getName], level $level above\
                the leaf driver [$driver getName] [format %.1f [expr {$gap / 1000.0}]] um from its pin"
            lappend hangers [list $inst $clock_pin $captures]
            set hung 1
            break
        }
    }
    if {!$hung} {
        error "cts: no net up to three levels above the capture leaves of [$inst getName] has room under the fanout limit"
    }
}

# Keep each SRAM's buffer on the net and in the size, of the one it hangs on and the one above and of the sizes listed,
# that centres its clock in its window
# Its read path leaves little margin, so the clock may run up to SRAM_CLOCK_EARLY_LIMIT ahead of its capture registers
# and at most SRAM_CLOCK_LATE_LIMIT behind; the window's centre keeps room for routing either way. One size of buffer
# left an SRAM of the eight-channel layout 0.094 ns late of its centre here and 3 ps past the late limit once routed.
proc clock_offset {inst clock_pin captures} {
    set clock_time [get_property [get_pins "[$inst getName]/[[$clock_pin getMTerm] getName]"] arrival_max_rise]
    set capture_times [lmap register $captures { get_property [get_pins "[$register getName]/CLK"] arrival_max_rise }]
    set centre [expr {([tcl::mathfunc::max {*}$capture_times] - $::env(SRAM_CLOCK_EARLY_LIMIT)
        + [tcl::mathfunc::min {*}$capture_times] + $::env(SRAM_CLOCK_LATE_LIMIT)) / 2}]
    expr {$clock_time - $centre}
}
set buffer_sizes [lmap name $::env(SRAM_CLOCK_BUFFERS) { [ord::get_db] findMaster $name }]
estimate_parasitics -placement
foreach entry $hangers {
    lassign $entry inst clock_pin captures
    set buffer [net_driver [$clock_pin getNet]]
    set input [input_net $buffer]
    set input_pin ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_pin [[$iterm getMTerm] getName]
        }
    }
    set nets [list $input]
    set driver [net_driver $input]
    set above [expr {$driver eq "" ? "" : [input_net $driver]}]
    if {$above ne "" && [sink_count $above] < $max_fanout} {
        lappend nets $above
    }
    set start [clock_offset $inst $clock_pin $captures]
    set best ""
    foreach net $nets {
        foreach master $buffer_sizes {
            $buffer swapMaster $master
            set pin [$buffer findITerm $input_pin]
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
            set offset [clock_offset $inst $clock_pin $captures]
            if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
                set best [list $offset $net $master]
            }
        }
    }
    lassign $best offset net master
    $buffer swapMaster $master
    set pin [$buffer findITerm $input_pin]
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    puts "cts: [$inst getName] on [$net getName] behind a [$master getName], [format %+.3f $offset] ns from the centre of its\
        window against [format %+.3f $start] as inserted"
}

# Count port budgets from the built tree, and time shift mode from here on
set ::clock_tree_built 1
read_mode_constraints {func shift}
estimate_parasitics -placement
report_stage_timing $reports/before_repair "cts before repair"

# Repair setup, then hold in both modes at the slow and fast corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the new cells and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_stage_timing $reports cts
report_clock_skew -digits 3 > $reports/clock_skew.rpt
report_design_area
report_design_area > $reports/area.rpt
write_cell_counts $reports/cells.rpt

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "cts: done"

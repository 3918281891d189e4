# Pin placement

source [file dirname [info script]]/load.tcl
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
lassign $die_area die_x0 die_y0 die_x1 die_y1

# Order ports by bus name and bit
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name -1]
}

proc sort_ports {names} {
    lmap key [lsort -index 0 [lsort -index 1 -integer [lmap name $names { list {*}[port_key $name] $name }]]] {
        lindex $key 2
    }
}

# Put a list of ports along the south or north edge, centred on the die
proc place_row {names y layer pitch track_offset} {
    global die_x0 die_x1
    set count [llength $names]
    set start [expr {($die_x0 + $die_x1) / 2 - ($count - 1) * $pitch / 2}]
    set start [expr {round(($start - $track_offset) / $pitch) * $pitch + $track_offset}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $start $y] -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# Sort the ports by side
set west {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        chain_in_* - ts_in* { lappend west $name }
        chain_out_* - ts_out* { }
        ingress_* - core_clk { lappend south $name }
        ahb_* - hclk - hresetn - core_rst_n - scan_* - test_mode { lappend north $name }
        default { error "pins: no side for port $name" }
    }
}

# Pair each west pin with its east twin at the same height, in the same order
set side_layer $::env(PIN_LAYER_SIDES)
set side_pitch $::env(PIN_PITCH_SIDES)
set y $side_pin_first_y
set west [concat [sort_ports [lsearch -all -inline $west chain_in_*]] [sort_ports [lsearch -all -inline $west ts_in*]]]
foreach name $west {
    set twin [string map {chain_in_ chain_out_ ts_in ts_out} $name]
    if {[$block findBTerm $twin] eq "NULL"} {
        error "pins: $name has no twin $twin"
    }
    place_pin -pin_name $name -layer $side_layer -location [list $die_x0 $y] -force_to_die_boundary
    place_pin -pin_name $twin -layer $side_layer -location [list $die_x1 $y] -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
}
puts "pins: [llength $west] twins on west and east from y $side_pin_first_y to [format %.2f [expr {$y - $side_pitch}]]"

# Put ingress on the south with the core clock in the middle
set edge_layer $::env(PIN_LAYER_EDGES)
set edge_pitch $::env(PIN_PITCH_EDGES)
set track_offset [expr {$::env(TRACK_PITCH_X) / 2}]
set south [sort_ports [lsearch -all -inline -not $south core_clk]]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle core_clk]
place_row $south $die_y0 $edge_layer $edge_pitch $track_offset
puts "pins: [llength $south] on the south"

# Put control, resets and scan on the north with the fabric clock in the middle
set north [sort_ports [lsearch -all -inline -not $north hclk]]
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle hclk]
place_row $north $die_y1 $edge_layer $edge_pitch $track_offset
puts "pins: [llength $north] on the north"

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "pins: done"

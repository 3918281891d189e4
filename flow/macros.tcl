# Macro placement

source [file dirname [info script]]/load.tcl
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]

# Find the SRAMs by master
set history {}
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set name [$inst getName]
    if {[regexp {history\W*(\d+)} $name -> channel]} {
        lappend history [list $channel $inst]
    } elseif {[regexp {queue_(lo|hi)} $name -> half]} {
        lappend queue [list $half $inst]
    } else {
        error "macros: $name is neither a history nor a queue SRAM"
    }
}
puts "macros: [llength $history] history and [llength $queue] queue SRAMs"
if {[llength $history] != [array size history_slot] || [llength $queue] != [array size queue_slot]} {
    error "macros: the floorplan has [array size history_slot] history and [array size queue_slot] queue slots"
}

# Place history SRAMs in channel order, each band two rows of two
foreach entry [lsort -integer -index 0 $history] {
    lassign $entry channel inst
    lassign $history_slot($channel) x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts "macros: [$inst getName] at $x $y $orient"
}

# Place the queue as one row facing the merge logic
foreach entry $queue {
    lassign $entry half inst
    lassign $queue_slot($half) x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts "macros: [$inst getName] at $x $y $orient"
}

# Fix the SRAMs
foreach entry [concat $history $queue] {
    [lindex $entry 1] setPlacementStatus FIRM
}

# Keep cells out of the keep-out round each SRAM
cut_rows -halo_width_x $::env(MACRO_KEEPOUT_X) -halo_width_y $::env(MACRO_KEEPOUT_Y)

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "macros: done"

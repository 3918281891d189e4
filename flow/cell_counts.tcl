# Cell counts by kind

proc write_cell_counts {path} {
    set counts [dict create all 0 logic 0 registers 0 clock_gates 0 buffers 0 delay_cells 0 inverters 0 ties 0 antennas 0 fill 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "BLOCK"} {
            set kind macros
        } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            set kind fill
        } elseif {[string match sg13g2_antennanp $name]} {
            set kind antennas
        } elseif {[string match sg13g2_*lgcp* $name]} {
            set kind clock_gates
        } elseif {[$master isSequential]} {
            set kind registers
        } elseif {[string match sg13g2_buf_* $name]} {
            set kind buffers
        } elseif {[string match sg13g2_dlygate* $name]} {
            set kind delay_cells
        } elseif {[string match sg13g2_inv_* $name]} {
            set kind inverters
        } elseif {[string match sg13g2_tie* $name]} {
            set kind ties
        } else {
            set kind logic
        }
        dict incr counts $kind
        if {$kind ni {fill antennas}} {
            dict incr counts all
        }
    }
    set report [open $path w]
    dict for {kind count} $counts {
        puts $report [format "%-12s %d" $kind $count]
    }
    close $report
    puts "cells: [dict get $counts all] without fill, [dict get $counts logic] logic, [dict get $counts registers] registers,\
        [dict get $counts buffers] buffers, [dict get $counts delay_cells] delay cells, [dict get $counts ties] ties,\
        [dict get $counts clock_gates] clock gates"
}

# Port timing of one mode and corner

set mode $::env(PORT_TIMING_MODE)
set corner $::env(PORT_TIMING_CORNER)
set table_file $::env(PORT_TIMING_TABLE)

# Read the flat netlist with the kit's cells, or the wrapper around a timing model
# The cells are read in both cases, so that constraints with driving cells can be timed on the model too.
source [file dirname [info script]]/corners.tcl
lassign $corner_libs($corner) cells macro
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
if {[info exists ::env(PORT_TIMING_MODEL)]} {
    puts "port timing: $mode $corner model $::env(PORT_TIMING_MODEL)"
    read_liberty $::env(PORT_TIMING_MODEL)
} else {
    puts "port timing: $mode $corner flat $::env(PORT_TIMING_NETLIST)"
    read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_$macro.lib
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(PORT_TIMING_TOP)

# Read the mode's constraints and the wires
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_TIMING_SPEF)]} {
    read_spef $::env(PORT_TIMING_SPEF)
    report_parasitic_annotation
}

# Measure each input as the time after the launching edge at which its data may reach the port
# Setup and a set_max_delay bound give the latest time, hold the earliest. Each is the required time less the delay
# from the port, so it does not depend on the delay that the constraints give the port.
set table [open $table_file w]
set rows 0
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] {
                if {[$end target_clk] eq "NULL"} continue
                if {[$end is_check]} {
                    set check [expr {$side eq "max" ? "setup" : "hold"}]
                } elseif {[$end is_path_delay]} {
                    set check [expr {$side eq "max" ? "max_delay" : "min_delay"}]
                } else {
                    continue
                }
                set path [$end path]
                set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                set value [expr {[$end data_required_time] - $data}]
                puts $table [format "%s\t%s\t%s\t%s\t%.6f" $port [get_name [$end target_clk]] $check $edge [expr {$value * 1e9}]]
                incr rows
            }
        }
    }
}

# Measure each output from the clock edge that launches it
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side] {
                if {![$end is_output_delay]} continue
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
                    error "port timing: no launch clock in the path to $port"
                }
                set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set value [expr {[$end data_arrival_time] - $launch}]
                puts $table [format "%s\t%s\t%s\t%s\t%.6f" $port $clock $side $edge [expr {$value * 1e9}]]
                incr rows
            }
        }
    }
}

# Close the table with its row count, so that a cut-off table is seen as one
puts $table "rows\t$rows"
close $table
puts "port timing: $rows rows in $table_file"

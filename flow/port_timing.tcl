# Port timing of one corner

set corner $::env(PORT_TIMING_CORNER)
set table_file $::env(PORT_TIMING_TABLE)

# Read the flat netlist with the kit's cells, or the wrapper around a timing model
# The cells are read in both cases, so that constraints with driving cells can be timed on the model too.
source [file dirname [info script]]/corners.tcl
lassign $corner_libs($corner) cells macro
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
if {[info exists ::env(PORT_TIMING_MODEL)]} {
    puts "port timing: $corner model $::env(PORT_TIMING_MODEL)"
    read_liberty $::env(PORT_TIMING_MODEL)
} else {
    puts "port timing: $corner flat $::env(PORT_TIMING_NETLIST)"
    read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_$macro.lib
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(PORT_TIMING_TOP)

# Read the constraints with the tree built, and the wires
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_TIMING_SPEF)]} {
    read_spef $::env(PORT_TIMING_SPEF)
    report_parasitic_annotation
}

# Measure each input against the clock that captures it
# Setup is data delay plus setup less capture latency, and hold is capture latency plus hold less data delay,
# both from the port, so the port delays and their reference pin cancel out as in the model's arcs.
set table [open $table_file w]
set rows 0
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] {
                if {![$end is_check] || [$end target_clk] eq "NULL"} continue
                set path [$end path]
                set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                if {$side eq "max"} {
                    set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
                    set check setup
                } else {
                    set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
                    set check hold
                }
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
close $table
puts "port timing: $rows rows in $table_file"

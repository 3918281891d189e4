# Placement legalization

source [file dirname [info script]]/load.tcl
set reports $stage_dir/reports
file mkdir $reports

# Put a buffer on every port that switches
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# Buffer the inputs that case analysis holds, which buffer_ports leaves out
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
        continue
    }
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
    puts "legalize: buffer on [$bterm getName]"
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
if {[info exists ::env(REPAIR_DESIGN_HOOK)]} {
    source $::env(REPAIR_DESIGN_HOOK)
} else {
    repair_design
}

# Note setup before timing repair
puts "legalize: setup before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports/wns_before_repair.rpt
report_tns -max -digits 3 >> $reports/wns_before_repair.rpt

# Repair setup, hold waits for the clock tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Buffer again an input whose buffer the timing repair removed
# The new buffer is kept from later repairs, since every digital port must
# meet a buffer before any logic.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set bare [lmap inst $loads { expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [continue] : $inst} }]
    if {[llength $bare] == 0} {
        continue
    }
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
    puts "legalize: buffer on [$bterm getName] after timing repair"
}

# Legalize
detailed_placement
check_placement -verbose

# Report timing, setup binding at the slow corner
estimate_parasitics -placement
puts "legalize: setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports/wns.rpt
report_tns -max -digits 3 >> $reports/wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 > $reports/worst_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 >> $reports/worst_paths.rpt
report_checks -path_delay max -scenes slow -through [get_ports {chain_* ts_*}] -group_path_count 10 -sort_by_slack -format end -digits 3 > $reports/sibling_ports.rpt
puts "legalize: hold"
report_worst_slack -min -digits 3
report_worst_slack -min -digits 3 >> $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_design_area > $reports/area.rpt
source [file dirname [info script]]/cell_counts.tcl
write_cell_counts $reports/cells.rpt

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "legalize: done"

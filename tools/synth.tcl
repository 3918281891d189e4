# Synthesis of bonham_mpd

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram $::env(SRAM_MASTER)
file mkdir $out
puts "synthesis: $top into $out"

# Pin the thread count
set_thread_count $::env(THREADS)

# Read Liberty at the slow corner, the SRAM last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

# Read the technology and cell LEF
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram_dir/lef/$sram.lef

# Bar cells that the layout adds or that have no use here
# Scan flops come in at the floorplan, and clock gates only through the clock_gate wrapper.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* bondpad*
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the source, each with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Read the RTL, with the channel count where the top takes it as a parameter
set parameters {}
if {$::env(CHANNELS) ne ""} {
    lappend parameters -G CHANNELS=$::env(CHANNELS)
}
read_slang -top $top {*}$parameters {*}$::env(RTL_FILES)

# Read the functional constraints
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the kit cells that the RTL places: clock gates and the reset bypass muxes
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
foreach master {sg13g2_slgcp_1 sg13g2_mux2_1} {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
    puts "synthesis: $count instances of $master kept"
}
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}

# Synthesize
synthesize -effort medium -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
write_register_record $out/registers.tsv

# Count cells by kind, buffers and ties apart
set counts [dict create all 0 area 0.0 macros 0 registers 0 clock_gates 0 buffers 0 ties 0]
set report [open $out/cells.rpt]
foreach line [split [read $report] "\n"] {
    if {[scan $line "%d %f %s" count area cell] != 3 || ![string match *_* $cell]} {
        continue
    }
    dict incr counts all $count
    dict set counts area [format %.1f [expr {[dict get $counts area] + $area}]]
    switch -glob $cell {
        RM_IHPSG13_* { dict incr counts macros $count }
        sg13g2_*df* { dict incr counts registers $count }
        sg13g2_*lgcp* { dict incr counts clock_gates $count }
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
    }
}
close $report
dict set counts logic [expr {[dict get $counts all] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/counts.rpt w]
foreach key {all logic registers clock_gates buffers ties macros area} {
    puts $summary [format "%-12s %s" $key [dict get $counts $key]]
}
close $summary
puts "synthesis: [dict get $counts all] cells, [dict get $counts logic] logic cells, [dict get $counts buffers] buffers, [dict get $counts ties] ties"
puts "synthesis: wrote $out/$top.v"

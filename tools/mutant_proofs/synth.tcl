# Synthesis of a mutant draw for its proof

set top [lindex $argv 0]
set netlist [lindex $argv 1]
set stages [lindex $argv 2]
set sources [lrange $argv 3 end]
puts "mutant proof synthesis: $top from $sources"

# Pin the thread count
set_thread_count $::env(PROOF_THREADS)

# Read Liberty at the slow corner, the SRAM last
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_slow_1p08V_125C.lib

# Bar the cells that the design synthesis bars
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* bondpad*
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Keep every register under its own name, so that the two builds pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_slang -top $top {*}$sources

# Keep the kit cells that the RTL places
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}

# Build for area with the rewrites that the checker can follow
synthesize -effort low -provable -stages $stages
write_netlist $netlist
puts "mutant proof synthesis: wrote $netlist"

# BONHAM-MPD constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "bonham_mpd.sdc: unknown mode $mode"
}

# Periods
if {$mode eq "func"} {
    set core_period 6.667
    set fabric_period 20.0
} else {
    set core_period 40.0
    set fabric_period 40.0
}
set crossing_bound [expr {min($core_period, $fabric_period)}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports hclk]

# Test controls
set test_controls [get_ports {scan_en test_mode}]
if {$mode eq "func"} {
    # Functional mode holds scan shift and the reset bypass off.
    set_case_analysis 0 $test_controls
} else {
    # Shift mode holds scan enable and the reset bypass on, as the tester does.
    set_case_analysis 1 $test_controls
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {$mode eq "func"} {
    set_load 0.020 [get_ports {ingress_tready ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[*]}]
    set_load 0.010 [get_ports {chain_in_tready chain_out_tdata[*] chain_out_tvalid chain_out_tlast ts_out[*]}]
} else {
    set_load 0.020 [all_outputs]
}

# Port groups
set ingress_inputs [get_ports {ingress_tdata[*] ingress_tvalid}]
set ingress_outputs [get_ports ingress_tready]
set chain_inputs [get_ports {chain_in_tdata[*] chain_in_tvalid chain_in_tlast chain_out_tready ts_in[*]}]
set chain_outputs [get_ports {chain_in_tready chain_out_tdata[*] chain_out_tvalid chain_out_tlast ts_out[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {core_rst_n hresetn}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

if {$mode eq "func"} {
    # Ingress from the decimator
    set_input_delay {*}$core_outside -max 3.0 $ingress_inputs
    set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
    set_output_delay {*}$core_outside -max 3.0 $ingress_outputs
    set_output_delay {*}$core_outside -min 0.0 $ingress_outputs

    # Chain and timestamp to and from the siblings
    set_input_delay {*}$core_outside -max 2.4 $chain_inputs
    set_input_delay {*}$core_outside -min 0.0 $chain_inputs
    set_output_delay {*}$core_outside -max 2.4 $chain_outputs
    set_output_delay {*}$core_outside -min 0.0 $chain_outputs
} else {
    # Tester on the core clock
    set tester_inputs [concat $ingress_inputs $chain_inputs [get_ports {scan_en test_mode}]]
    set tester_outputs [concat $ingress_outputs $chain_outputs]
    set_input_delay {*}$core_outside -max 10.0 $tester_inputs
    set_input_delay {*}$core_outside -min 0.0 $tester_inputs
    set_output_delay {*}$core_outside -max 10.0 $tester_outputs
    set_output_delay {*}$core_outside -min 0.0 $tester_outputs
}

# AHB-Lite on the fabric clock, with the same budget from the tester in shift mode
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan chains from the tester
# Stitching puts the fabric clock's flops on the last chain, so scan_in[15] and scan_out[15] count from hclk.
set scan_data_inputs [get_ports {scan_in[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]

if {$mode eq "func"} {
    # The tester drives scan_in only in shift mode, so its setup is timed there.
    set_false_path -setup -from $scan_data_inputs
    # The tester reads scan_out only in shift mode, so its setup is timed there.
    set_false_path -setup -to $scan_outputs
}

# Clock crossings
# The clocks are asynchronous, and each crossing ends in a synchronizer or reads the bridge's held word: bound it by the shorter period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks core_clk]
# The same bound applies from the core clock to the fabric clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk]
# An asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Nor has the crossing from the core clock to the fabric clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Asynchronous resets
# The reset pins have no clock and enter through reset_sync, so they get the crossing bound in place of a budget.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

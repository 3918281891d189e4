# BONHAM-MPD hand-off constraints, functional mode

# Times are in ns and loads in pF.

# Core clock
create_clock -name core_clk -period 6.667 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Clock trees of the routed macro
set_propagated_clock [all_clocks]

# Test controls
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derates
# The Liberty models hold these derates in their setup and hold arcs, while their clock to output arcs take
# them from the timer, so time the models with the same 5% derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Loads
set_load 0.020 [get_ports {ingress_tready ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[*]}]
set_load 0.010 [get_ports {chain_in_tready chain_out_tdata[*] chain_out_tvalid chain_out_tlast ts_out[*]}]

# Port groups
set ingress_inputs [get_ports {ingress_tdata[*] ingress_tvalid}]
set ingress_outputs [get_ports ingress_tready]
set chain_inputs [get_ports {chain_in_tdata[*] chain_in_tvalid chain_in_tlast chain_out_tready ts_in[*]}]
set chain_outputs [get_ports {chain_in_tready chain_out_tdata[*] chain_out_tvalid chain_out_tlast ts_out[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set reset_inputs [get_ports {core_rst_n hresetn}]

# Port budgets
# The macro was closed with every budget below counted from the mean arrival of the clock at its registers, that is
# the edge at the clock pin plus the macro's insertion delay. In this file they count from the edge at the clock pin,
# so timed with this file an input's setup and an output's hold read the insertion delay better than at sign-off,
# and an input's hold and an output's setup that much worse. The Liberty models carry the insertion delay in their
# arcs (min_clock_tree_path and max_clock_tree_path on each clock pin). At the chip, count a budget from the edge at
# the macro's clock pin plus that delay: an input must arrive by that time plus its -max and hold until that time
# plus its -min, and an output is valid by that time plus the period less its -max.
# Abutted instances have the same insertion delay, so both ends of a chain or timestamp link count from the same point.

# Ingress from the decimator
set_input_delay -clock core_clk -max 3.0 $ingress_inputs
set_input_delay -clock core_clk -min 0.0 $ingress_inputs
set_output_delay -clock core_clk -max 3.0 $ingress_outputs
set_output_delay -clock core_clk -min 0.0 $ingress_outputs

# Chain and timestamp to and from the siblings
set_input_delay -clock core_clk -max 2.4 $chain_inputs
set_input_delay -clock core_clk -min 0.0 $chain_inputs
set_output_delay -clock core_clk -max 2.4 $chain_outputs
set_output_delay -clock core_clk -min 0.0 $chain_outputs

# AHB-Lite on the fabric clock
set_input_delay -clock hclk -max 10.0 $ahb_inputs
set_input_delay -clock hclk -min 0.0 $ahb_inputs
set_output_delay -clock hclk -max 10.0 $ahb_outputs
set_output_delay -clock hclk -min 0.0 $ahb_outputs

# Scan chains from the tester
# Chains 0 to 14 hold core clock flops and chain 15 the fabric clock's, so scan_in[15] and scan_out[15] count from hclk.
set_input_delay -clock core_clk -max 10.0 $core_scan_inputs
set_input_delay -clock core_clk -min 0.0 $core_scan_inputs
set_output_delay -clock core_clk -max 10.0 $core_scan_outputs
set_output_delay -clock core_clk -min 0.0 $core_scan_outputs
set_input_delay -clock hclk -max 10.0 [get_ports {scan_in[15]}]
set_input_delay -clock hclk -min 0.0 [get_ports {scan_in[15]}]
set_output_delay -clock hclk -max 10.0 [get_ports {scan_out[15]}]
set_output_delay -clock hclk -min 0.0 [get_ports {scan_out[15]}]

# The tester drives scan_in only in shift mode, so its setup is timed there.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The tester reads scan_out only in shift mode, so its setup is timed there.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Clock crossings
# The clocks are asynchronous, and each crossing ends in a synchronizer or reads the bridge's held word, so the
# crossing is bounded by the shorter period in place of a clock relation.
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks hclk] -to [get_clocks core_clk]
# The same bound applies from the core clock to the fabric clock.
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks core_clk] -to [get_clocks hclk]
# An asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Nor has the crossing from the core clock to the fabric clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Asynchronous resets
# The reset pins have no clock and enter through reset_sync, so they get a bound of one period in place of a budget.
# Unlike the implementation's bound, this one counts the clock's insertion delay, because the Liberty models set the
# reset arcs against the clock pin with that delay inside them, and a bound that ignored it would give the model the
# insertion delay more time than the netlist.
set_max_delay 6.667 -from $reset_inputs
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

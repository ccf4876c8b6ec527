# bch_decoder scan shift mode, and scan capture through capture.sdc

# Clocks
# The tester shifts both domains at 25 MHz.
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set fabric_period 40.0
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
if {![info exists scan_capture]} {
    # Scan shift is on, so every flop takes its scan input and the clock gates are open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists scan_enable_timed]} {
    # Capture: every flop takes its functional input and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
# Test mode bypasses the reset synchronizers and holds the SRAMs disabled.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released during shift and capture. With the synchronizers
# bypassed they reach every flop, and a reset there would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {ch*_tready ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out*}]
set_load 0.030 [get_ports {rel_tdata* rel_tvalid rel_tlast rel_tid* sts_tdata* sts_tvalid}]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
# The functional budgets are kept in shift, where they are loose, so that every port stays timed.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Channel streams
set channel_in [get_ports {ch*_tdata* ch*_tvalid ch*_tlast}]
set_input_delay {*}$core -max 3.8 $channel_in
set_input_delay {*}$core -min 0.0 $channel_in
set_output_delay {*}$core -max 3.8 [get_ports ch*_tready]
set_output_delay {*}$core -min 0.0 [get_ports ch*_tready]

# Release stream
set release_out [get_ports {rel_tdata* rel_tvalid rel_tlast rel_tid*}]
set_output_delay {*}$core -max 4.2 $release_out
set_output_delay {*}$core -min 0.0 $release_out
set_input_delay {*}$core -max 4.2 [get_ports rel_tready]
set_input_delay {*}$core -min 0.0 [get_ports rel_tready]

# Status stream
set status_out [get_ports {sts_tdata* sts_tvalid}]
set_output_delay {*}$core -max 4.2 $status_out
set_output_delay {*}$core -min 0.0 $status_out
set_input_delay {*}$core -max 4.2 [get_ports sts_tready]
set_input_delay {*}$core -min 0.0 [get_ports sts_tready]

# AHB-Lite and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max 7.5 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 6.7 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# Scan ports
# Chains 0 to 6 run on clk and chain 7 on hclk. The tester side gets 40 % of the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# No chain crosses between the domains, and the handshake paths carry no scan data. They keep
# the functional bound of one core period, which the same paths meet in functional mode. Where
# scan_en is timed, its launch against one tester clock also reaches the other domain, which is
# no path that the tester makes, so there the bound is one tester period, the period of the
# faster clock as in functional mode.
if {[info exists scan_enable_timed]} {
    set crossing_bound $core_period
} else {
    set crossing_bound 8.333
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The tester clocks of the two domains are not aligned, so hold is not checked across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

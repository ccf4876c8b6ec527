# Port budgets of bch_decoder for the check of its Liberty models

# Clocks
set core_period 8.333
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set fabric_period 16.666
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
# A model that keeps scan_en's arcs is checked with scan_en timed, as in capture.
if {![info exists scan_enable_timed]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {ch*_tready ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out*}]
set_load 0.030 [get_ports {rel_tdata* rel_tvalid rel_tlast rel_tid* sts_tdata* sts_tvalid}]

# Clock offsets
# The budgets count from the mean clock arrival at the registers. The model has no registers,
# so the layout's session measures the means and the model's session is given the same figures.
if {![info exists core_offset]} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set core_offset [mean_clock_arrival clk]
    set fabric_offset [mean_clock_arrival hclk]
}

# Channel streams
set channel_in [get_ports {ch*_tdata* ch*_tvalid ch*_tlast}]
set_input_delay -clock clk -max [expr {$core_offset + 3.8}] $channel_in
set_input_delay -clock clk -min $core_offset $channel_in
set_output_delay -clock clk -max [expr {3.8 - $core_offset}] [get_ports ch*_tready]
set_output_delay -clock clk -min [expr {-$core_offset}] [get_ports ch*_tready]

# Release and status streams
set stream_out [get_ports {rel_tdata* rel_tvalid rel_tlast rel_tid* sts_tdata* sts_tvalid}]
set_output_delay -clock clk -max [expr {4.2 - $core_offset}] $stream_out
set_output_delay -clock clk -min [expr {-$core_offset}] $stream_out
set_input_delay -clock clk -max [expr {$core_offset + 4.2}] [get_ports {rel_tready sts_tready}]
set_input_delay -clock clk -min $core_offset [get_ports {rel_tready sts_tready}]

# AHB-Lite and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay -clock hclk -max [expr {$fabric_offset + 7.5}] $ahb_in
set_input_delay -clock hclk -min $fabric_offset $ahb_in
set_output_delay -clock hclk -max [expr {6.7 - $fabric_offset}] $ahb_out
set_output_delay -clock hclk -min [expr {-$fabric_offset}] $ahb_out

# Scan ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max [expr {0.4 * $core_period + $core_offset}] $core_scan_in
set_input_delay -clock clk -min $core_offset $core_scan_in
set_output_delay -clock clk -max [expr {0.4 * $core_period - $core_offset}] $core_scan_out
set_output_delay -clock clk -min [expr {-$core_offset}] $core_scan_out
set_input_delay -clock hclk -max [expr {0.4 * $fabric_period + $fabric_offset}] [get_ports {scan_in[7]}]
set_input_delay -clock hclk -min $fabric_offset [get_ports {scan_in[7]}]
set_output_delay -clock hclk -max [expr {0.4 * $fabric_period - $fabric_offset}] [get_ports {scan_out[7]}]
set_output_delay -clock hclk -min [expr {-$fabric_offset}] [get_ports {scan_out[7]}]

# Scan enable
if {[info exists scan_enable_timed]} {
    set_input_delay -clock clk -max [expr {$core_offset + 3.8}] [get_ports scan_en]
    set_input_delay -clock clk -min $core_offset [get_ports scan_en]
    set_input_delay -clock hclk -max [expr {$fabric_offset + 3.8}] -add_delay [get_ports scan_en]
    set_input_delay -clock hclk -min $fabric_offset -add_delay [get_ports scan_en]

    # Each domain checks scan_en against its own clock, so the launch against the other is left out
    set scan_enable_load [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
    set_false_path -from [get_clocks clk] -through $scan_enable_load -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through $scan_enable_load -to [get_clocks clk]
}

# Resets
# Both resets keep their sign-off bounds into clk. The models leave these crossings out, and the
# comparison expects them on the layout side only.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [expr {7.5 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

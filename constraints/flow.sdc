# bch_decoder layout and synthesis constraints

# The functional constraints with scan_en and test_mode left free. Shift runs at 40 ns, so a
# netlist that closes the functional clocks with the scan paths live closes shift too.
set ::scan_left_free 1

# The flow reads a copy of this file from its results folder, so fall back to the original.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints func.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints func.sdc]

# Scan enable and test mode
# Sign-off holds both in each of its modes. Here they are timed from clk with the scan ports'
# budget so that their trees are built and repaired. The crossing bound covers the fabric flops.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# bch_decoder scan capture mode with scan_en timed

# Capture as in capture.sdc, with scan_en left free
set scan_capture 1
set scan_enable_timed 1
source [file join [file dirname [info script]] shift.sdc]

# Scan enable
# In every pattern scan_en falls between the last shift edge and the capture edge, and rises
# again before the next shift edge. It has the channel budget against each tester clock, so that
# the flops and clock gates of each domain check it against their own clock. Its launch against
# one clock into the other domain takes the crossing bound of shift.sdc.
set_input_delay {*}$core -max 3.8 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric -max 3.8 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]

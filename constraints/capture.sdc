# bch_decoder scan capture mode

# Capture runs on the tester clocks of shift, with the same drivers, loads and port budgets,
# and only scan_en changes.
set scan_capture 1
source [file join [file dirname [info script]] shift.sdc]

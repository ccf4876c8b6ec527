# Functional constraints tightened for a trial of the ECO stage

# The file reads constraints/func.sdc as it stands and changes two values: the ready of the
# release stream arrives 1.5 ns later (5.7 ns of input delay for 4.2), and the hold uncertainty
# of clk rises from 0.05 to 0.14 ns. On the hand-off layout about a dozen release registers then
# miss setup by up to 0.2 ns at the slow corner, and about two dozen scan inputs miss hold by up
# to 20 ps at the fast one.
set original [file join [file dirname [info script]] .. .. .. constraints func.sdc]
set file [open $original]
set text [read $file]
close $file

foreach {old new} {
    {set_input_delay {*}$core -max 4.2 [get_ports rel_tready]}
    {set_input_delay {*}$core -max 5.7 [get_ports rel_tready]}
    {set_clock_uncertainty -hold 0.05 [get_clocks clk]}
    {set_clock_uncertainty -hold 0.14 [get_clocks clk]}
} {
    if {[string first $old $text] < 0} {
        error "eco_tight: '$old' is not in $original"
    }
    set text [string map [list $old $new] $text]
}
eval $text

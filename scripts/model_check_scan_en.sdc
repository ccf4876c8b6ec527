# Port budgets of bch_decoder for the check of a Liberty model that keeps scan_en's arcs

set scan_enable_timed 1
source [file join [file dirname [info script]] model_check.sdc]

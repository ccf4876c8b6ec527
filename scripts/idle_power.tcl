# Power of one activity window at the typical corner

read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_verilog $::env(POWER_NETLIST)
link_design bch_decoder

# The layout's SDC names the slow library for its driving cells. The copy names the typical
# one, since no other library is read here.
set source [open $::env(POWER_SDC)]
set constraints [read $source]
close $source
set typical [file rootname [file tail $::env(POWER_CELL_LIB)]]
set copy [open $::env(POWER_OUT_SDC) w]
puts -nonewline $copy [regsub -all {sg13g2_stdcell_(slow|fast)_[0-9a-zA-Z_]+} $constraints $typical]
close $copy
read_sdc $::env(POWER_OUT_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)

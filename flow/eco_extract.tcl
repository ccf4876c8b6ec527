# Parasitics of a routed layout at the slow and fast corners, extracted as the sign-off does

# The layout is read from its DEF under the platform's LEFs, so every via keeps the technology
# LEF's resistance, which the flow's database holds at a tenth of that.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(ECO_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set out $::env(ECO_SPEF_DIR)
write_spef $out/nominal.spef

# Corners
# The kit's rules hold one nominal model. The corners scale its capacitance by 1.12 (slow) and
# 0.88 (fast), the spread of the kit's other rule sets, and keep its resistance.
set file [open $out/nominal.spef]
set text [read $file]
close $file
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "No '*C_UNIT 1 PF' in $out/nominal.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $out/$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
}
file delete $out/nominal.spef

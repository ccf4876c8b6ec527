# Timing view and parasitics of one corner

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)

# The kit's extraction rules hold a single model, so both corners get the same RC.
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME)_$corner.spef
read_spef $out/$::env(DESIGN_NAME)_$corner.spef

read_sdc $out/timing_model.sdc
set_propagated_clock [all_clocks]

# The model would carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max
report_worst_slack -min

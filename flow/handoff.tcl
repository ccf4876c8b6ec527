# Abstract and constraints for the integration

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)

# Functional constraints on the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set out $::env(FLOW_OUT)
write_sdc $out/$::env(DESIGN_NAME).sdc
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef

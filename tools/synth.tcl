# Synthesis of the decoder for IHP SG13G2 at the slow corner (gatesyn)
# Run by tools/flow.mk, which passes the inputs in the environment.

set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Libraries
# The SRAM's Liberty comes last because the first file sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram}_slow_1p08V_125C.lib

# The technology LEF gives the wires, so no wire-load model is used.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Cells synthesis must not use
# Scan flops are swapped in after the floorplan, clock gates only come from the
# RTL wrapper, and delay cells are left to hold repair.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written
# Constant and equal registers must stay until the outline is frozen, or the
# sign-off RTL check cannot pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Sources and constraints
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(SYNTH_SOURCES)
# The constraints source the sign-off helpers from /opt/signoff.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_OUT)/stages

# Reports
set reports $::env(SYNTH_OUT)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 -format end > $reports/synth_paths.rpt

write_netlist -flat $::env(SYNTH_NETLIST)

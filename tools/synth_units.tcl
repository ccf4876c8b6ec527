# Synthesis that keeps the unit hierarchy, for cell counts by unit (gatesyn)
# Run by tools/units.mk. Libraries, dont-use list and register policy are those of synth.tcl.

set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Libraries
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Cells synthesis must not use
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Units that stay whole
# The two reset synchronizers of the top are not kept, so they count with its glue.
set_keep_hierarchy bch_syndrome bch_buffer bch_sram bch_solver bch_chien bch_correct \
  bch_release bch_regs bch_cdc_config bch_cdc_event

# Sources and constraints
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# Reports
set out $::env(UNITS_OUT)
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$::env(DESIGN_NAME).units.v

# Cells of each module, from the netlist
set modules {}
set module ""
set netlist [open $out/$::env(DESIGN_NAME).units.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
    dict set modules $module {}
  } elseif {[regexp {^  ([A-Za-z_][\w$]*)\s+(\\\S+|\S+)\s*\($} $line -> type name]} {
    dict set modules $module [string trimleft $name \\] $type
  }
}
close $netlist

# A kept module counts with everything below it.
proc module_cells {modules module} {
  set counts {cells 0 registers 0 gates 0 macros 0}
  dict for {name type} [dict get $modules $module] {
    if {[dict exists $modules $type]} {
      dict for {key value} [module_cells $modules $type] {
        dict incr counts $key $value
      }
    } elseif {[string match RM_* $type]} {
      dict incr counts macros
    } else {
      dict incr counts cells
      if {[string match sg13g2_dfrbp* $type]} {
        dict incr counts registers
      } elseif {$type eq "sg13g2_slgcp_1"} {
        dict incr counts gates
      }
    }
  }
  return $counts
}

# Units are the kept instances of the top, and the rest of the top is its glue
set top $::env(DESIGN_NAME)
set rows {}
dict for {name type} [dict get $modules $top] {
  if {[dict exists $modules $type]} {
    lappend rows [list $name $type [module_cells $modules $type]]
  } else {
    dict set modules (glue) $name $type
  }
}
lappend rows [list "top level" $top [module_cells $modules (glue)]]

# Standard cells, with the SRAM macros apart
set report [open $out/units.rpt w]
puts $report [format "%-26s %-16s %8s %9s %6s %6s" unit module cells registers gates macros]
set total {cells 0 registers 0 gates 0 macros 0}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name type counts
  puts $report [format "%-26s %-16s %8d %9d %6d %6d" $name $type \
    {*}[lmap key {cells registers gates macros} {dict get $counts $key}]]
  dict for {key value} $counts {
    dict incr total $key $value
  }
}
puts $report [format "%-26s %-16s %8d %9d %6d %6d" total "" \
  {*}[lmap key {cells registers gates macros} {dict get $total $key}]]
close $report

# The sum must match the tool's own count of cells and registers.
set file [open $out/results.rpt]
set results [read $file]
close $file
if {![regexp -line {^cells (\d+)$} $results -> cells]
    || ![regexp -line {^registers (\d+)$} $results -> registers]} {
  error "results.rpt has no cell or register count"
}
set unit_cells [dict get $total cells]
set unit_macros [dict get $total macros]
set unit_registers [dict get $total registers]
if {$cells != $unit_cells + $unit_macros || $registers != $unit_registers} {
  error "units.rpt sums to $unit_cells cells, $unit_macros macros and $unit_registers\
    registers, against $cells cells and $registers registers in results.rpt"
}

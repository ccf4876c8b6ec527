# Cells by unit at Chien parallelism 8
# Needs p8/p8.mk and flow/flow.mk for the copy's sources and the layout's folders.

P8_UNITS_OUT ?= $(P8_BUILD)/units
P8_UNITS_THREADS = 4

.PHONY: p8-unit-cells

# Synthesis of the copy's RTL with the unit hierarchy kept
p8-unit-cells: $(P8_SOURCE_STAMP)
	mkdir -p $(P8_UNITS_OUT)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) SYNTH_THREADS=$(P8_UNITS_THREADS) \
	  SYNTH_SOURCES="$(abspath $(P8_RTL_FILES))" SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	  UNITS_OUT=$(abspath $(P8_UNITS_OUT)) \
	  $(GATESYN) tools/synth_units.tcl > $(P8_UNITS_OUT)/synth.log 2>&1 \
	  || (tail -20 $(P8_UNITS_OUT)/synth.log; false)
	cat $(P8_UNITS_OUT)/units.rpt

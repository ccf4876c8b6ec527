# Tool commands behind the layout make targets of flow/flow.mk

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Options that change a result, hashed into the stage stamps
SYNTH_TOOL_OPTIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1)
LAYOUT_TOOL_OPTIONS := $(shell $(LAYPNR) -version 2>/dev/null | head -1)

# Synthesis
# $(1): netlist, $(2): report folder, $(3): SDC, $(4): sources
define run_synthesis
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SOURCES="$(abspath $(4))" SYNTH_SDC=$(abspath $(3)) \
	SYNTH_OUT=$(abspath $(2)) SYNTH_NETLIST=$(abspath $(1)) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
endef

# Stock flow on the router
# $(1): targets of the stock Makefile, $(2): its work folder, by default the flow's own
define run_layout_flow
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(or $(2),$(FLOW_BUILD)/orfs)) OPENROAD_EXE=$(LAYPNR) \
	  NUM_CORES=$(FLOW_THREADS) $(1)
endef

# A script of our own in the router
# $(1): script, $(2): log
define run_layout_script
	$(LAYPNR) -threads $(FLOW_THREADS) -exit -no_splash $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# Repair options of the ECO stage
# Setup repair moves no other cell and places nothing again, and hold repair pads only the ends
# that miss the margin.
ECO_SETUP_OPTIONS ?= -skip_cell_moves -skip_placing_again
ECO_HOLD_OPTIONS ?= -hold_missed_only

# Equivalence of the placed netlist with the RTL
# The scan outputs are left out and scan_en is held at 0, because the chains
# are stitched in the layout and the RTL ties scan_out low.
equivalence: place
	rm -rf $(FLOW_BUILD)/eqcheck && mkdir -p $(FLOW_BUILD)/eqcheck/in
	$(GATESYN) ref --top $(DESIGN_NAME) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --remove-port scan_out --ignore-assertions -o $(FLOW_BUILD)/eqcheck/in/ref.v $(RTL_FILES)
	sed -e 's/\bscan_out,//; s/^\( *\)output \(\[7:0\]\) scan_out;/\1wire \2 scan_out;/' \
	  $(FLOW_BUILD)/placed/$(DESIGN_NAME).placed.v > $(FLOW_BUILD)/eqcheck/in/net.v
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' \
	  -e 's|@LIB@|$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib|' \
	  -e 's|@SRAM@|$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib|' \
	  -e 's|@HINTS@|$(abspath $(FLOW_BUILD)/synth/stages)|' \
	  tools/eqcheck.yaml > $(FLOW_BUILD)/eqcheck/job.yaml
	cd "$$(realpath $(FLOW_BUILD)/eqcheck)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || (tail -20 eqcheck.log; false)

.PHONY: equivalence

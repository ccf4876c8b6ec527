# Layout targets: synthesis, floorplan, placement and the placed views
#
# Each stage keeps its results under build/flow/ and leaves a stamp named by
# the SHA-256 of its inputs' content and of the stage before it. A stage runs
# again only when that hash changes, so file dates never matter and an old
# build/ folder under a fresh checkout is taken as it stands.

DESIGN_NAME ?= bch_decoder
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= constraints/flow.sdc
RTL_FILES ?= rtl/bch_pkg.sv $(filter-out rtl/bch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_BUILD FLOW_SDC

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base
STAMPS = $(FLOW_BUILD)/stamps

# Content hashes
# $(1): words that belong to the hash, $(2): files whose content does
stage_hash = $(firstword $(shell { cat $(2) /dev/null; echo '$(strip $(1))'; } | sha256sum))

SYNTH_HASH := $(call stage_hash,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_TOOL_OPTIONS),\
  $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH) $(LAYOUT_TOOL_OPTIONS) $(FLOW_THREADS),\
  flow/config.mk flow/outline.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl)
PLACE_HASH := $(call stage_hash,$(FLOORPLAN_HASH),flow/scan_stitch.tcl flow/report_place.tcl)

SYNTH_STAMP = $(STAMPS)/synth-$(SYNTH_HASH)
FLOORPLAN_STAMP = $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
PLACE_STAMP = $(STAMPS)/place-$(PLACE_HASH)
PLACED_DEF = $(FLOW_BUILD)/placed/$(DESIGN_NAME).placed.def

# A stamp without its result does not count
stamp_if = $(if $(wildcard $(2)),,$(shell rm -f $(1)))
$(call stamp_if,$(SYNTH_STAMP),$(FLOW_BUILD)/synth/$(DESIGN_NAME).v)
$(call stamp_if,$(FLOORPLAN_STAMP),$(ORFS_RESULTS)/2_floorplan.odb)
$(call stamp_if,$(PLACE_STAMP),$(PLACED_DEF))

.PHONY: synth floorplan place placed-def place-image check-floorplan check-floorplan-bad
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
placed-def: $(PLACE_STAMP)
	@echo $(PLACED_DEF)

# Synthesis
$(SYNTH_STAMP):
	$(call run_synthesis,$(FLOW_BUILD)/synth/$(DESIGN_NAME).v,$(FLOW_BUILD)/synth,$(FLOW_SDC),$(RTL_FILES))
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth-* && touch $@

# Outline, macros, pins, scan flops and grid
# The outline comes from the netlist first, then the stock floorplan stage
# reads it from outline.mk.
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	mkdir -p $(FLOW_BUILD)/floorplan
	FLOW_NETLIST=$(abspath $(FLOW_BUILD)/synth/$(DESIGN_NAME).v) FLOW_OUT=$(abspath $(FLOW_BUILD)/floorplan) \
	  PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
	  $(call run_layout_script,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan/outline.log)
	cat $(FLOW_BUILD)/floorplan/outline.rpt
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS) $(FLOW_BUILD)/orfs/logs
	$(call run_layout_flow,do-yosys do-1_synth do-floorplan)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-* && touch $@

# Global placement, scan stitching, repair and detailed placement
$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	$(call run_layout_flow,do-place)
	mkdir -p $(FLOW_BUILD)/placed
	FLOW_DB=$(abspath $(ORFS_RESULTS)/3_place.odb) FLOW_OUT=$(abspath $(FLOW_BUILD)/placed) \
	  PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
	  $(call run_layout_script,flow/report_place.tcl,$(FLOW_BUILD)/placed/report_place.log)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/place-* && touch $@

# Picture of the placed layout
place-image: $(PLACE_STAMP)
	FLOW_DEF=$(abspath $(PLACED_DEF)) FLOW_IMAGE=$(abspath $(FLOW_BUILD)/placed/$(DESIGN_NAME).placed.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl > $(FLOW_BUILD)/placed/image.log 2>&1

# Floorplan and scan targets
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
check_floorplan = python3 scripts/check_floorplan.py --sram-lef $(SRAM_LEF) \
  --def $(1)/placed.def --config $(1)/config.mk --outline-mk $(1)/outline.mk \
  --outline $(1)/outline.rpt --scan $(1)/scan_chains.rpt

check-floorplan: $(PLACE_STAMP)
	python3 scripts/check_floorplan.py --sram-lef $(SRAM_LEF) --def $(PLACED_DEF) \
	  --config flow/config.mk --outline-mk $(FLOW_BUILD)/floorplan/outline.mk \
	  --outline $(FLOW_BUILD)/floorplan/outline.rpt --scan $(ORFS_REPORTS)/scan_chains.rpt

# The check must reject a layout that breaks every target
check-floorplan-bad:
	! $(call check_floorplan,tests/cases/floorplan_bad)

# Clock tree, routing, GDS and the hand-off views
#
# The same content hashes go on past placement. The views are written from
# the final database, one corner to a session.

CTS_HASH := $(call stage_hash,$(PLACE_HASH),flow/clock_gates.tcl flow/post_cts.tcl flow/clock_report.tcl)
ROUTE_HASH := $(call stage_hash,$(CTS_HASH),flow/global_route.tcl flow/route_gate.tcl)
FINAL_HASH := $(call stage_hash,$(ROUTE_HASH),flow/final_image.tcl)
VIEWS_HASH := $(call stage_hash,$(FINAL_HASH),flow/handoff.tcl flow/timing_view.tcl constraints/func.sdc)

CTS_STAMP = $(STAMPS)/cts-$(CTS_HASH)
ROUTE_STAMP = $(STAMPS)/route-$(ROUTE_HASH)
FINAL_STAMP = $(STAMPS)/final-$(FINAL_HASH)
VIEWS_STAMP = $(STAMPS)/views-$(VIEWS_HASH)
FINAL_DIR = $(FLOW_BUILD)/final
VIEWS_DIR = $(FLOW_BUILD)/views

$(call stamp_if,$(CTS_STAMP),$(ORFS_RESULTS)/4_cts.odb)
$(call stamp_if,$(ROUTE_STAMP),$(ORFS_RESULTS)/5_route.odb)
$(call stamp_if,$(FINAL_STAMP),$(FINAL_DIR)/$(DESIGN_NAME).gds)
$(call stamp_if,$(VIEWS_STAMP),$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib)

.PHONY: cts route final views
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
views: $(VIEWS_STAMP)

# Clock gates, tree, and timing repair on the tree
$(CTS_STAMP): | $(PLACE_STAMP)
	$(call run_layout_flow,do-cts)
	mkdir -p $(FLOW_BUILD)/cts
	cp $(ORFS_REPORTS)/4_clock_gates.rpt $(ORFS_REPORTS)/4_clock_tree_built.rpt \
	  $(ORFS_REPORTS)/4_clock_tree.rpt $(ORFS_REPORTS)/4_cts_timing.rpt \
	  $(ORFS_REPORTS)/4_cts_setup_paths.rpt $(ORFS_REPORTS)/4_cts_hold_paths.rpt $(FLOW_BUILD)/cts/
	cat $(FLOW_BUILD)/cts/4_cts_timing.rpt
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/cts-* && touch $@

# Global route, antenna repair, detailed route and fill
# route_gate.tcl stops the stage ahead of detailed routing on any overflow.
$(ROUTE_STAMP): | $(CTS_STAMP)
	$(call run_layout_flow,do-route)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/route-* && touch $@

# Final database, DEF, netlist, SPEF and GDS, and a picture
$(FINAL_STAMP): | $(ROUTE_STAMP)
	$(call run_layout_flow,do-finish do-gds)
	mkdir -p $(FINAL_DIR)
	for suffix in odb def v sdc spef gds; do \
	  cp $(ORFS_RESULTS)/6_final.$$suffix $(FINAL_DIR)/$(DESIGN_NAME).$$suffix || exit 1; \
	done
	FLOW_DEF=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).def) FLOW_IMAGE=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/final_image.tcl > $(FINAL_DIR)/image.log 2>&1
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/final-* && touch $@

# Hand-off views
# The timing views read the constraints without their driving cells, which
# would otherwise be counted into every arc of the model.
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

$(VIEWS_STAMP): | $(FINAL_STAMP)
	mkdir -p $(VIEWS_DIR)
	FLOW_DB=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).odb) FLOW_SPEF=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).spef) \
	  VIEW_LIBS="$(VIEW_LIBS_slow)" FLOW_OUT=$(abspath $(VIEWS_DIR)) DESIGN_NAME=$(DESIGN_NAME) \
	  FUNC_SDC=$(abspath constraints/func.sdc) \
	  $(call run_layout_script,flow/handoff.tcl,$(VIEWS_DIR)/handoff.log)
	cp $(FINAL_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).v
	awk '/^set_driving_cell/ {skip = 1} !skip {print} {if (!/\\$$/) skip = 0}' \
	  $(VIEWS_DIR)/$(DESIGN_NAME).sdc > $(VIEWS_DIR)/timing_model.sdc
	FLOW_DB=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).odb) FLOW_OUT=$(abspath $(VIEWS_DIR)) \
	  VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DESIGN_NAME=$(DESIGN_NAME) $(call run_layout_script,flow/timing_view.tcl,$(VIEWS_DIR)/timing_view_slow.log)
	FLOW_DB=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).odb) FLOW_OUT=$(abspath $(VIEWS_DIR)) \
	  VIEW_CORNER=fast VIEW_LIBS="$(VIEW_LIBS_fast)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DESIGN_NAME=$(DESIGN_NAME) $(call run_layout_script,flow/timing_view.tcl,$(VIEWS_DIR)/timing_view_fast.log)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/views-* && touch $@

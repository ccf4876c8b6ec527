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
# Settings and hooks of each stage, whose content goes into its hash
FLOW_CONFIG ?= flow/config.mk
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?= flow/config.mk flow/outline.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS ?= flow/scan_stitch.tcl flow/report_place.tcl
CTS_INPUTS ?= flow/clock_gates.tcl flow/post_cts.tcl flow/clock_report.tcl
ROUTE_INPUTS ?= flow/global_route.tcl flow/route_gate.tcl

FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH) $(LAYOUT_TOOL_OPTIONS) $(FLOW_THREADS),$(FLOORPLAN_INPUTS))
PLACE_HASH := $(call stage_hash,$(FLOORPLAN_HASH),$(PLACE_INPUTS))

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
	  $(call run_layout_script,$(FLOORPLAN_SCRIPT),$(FLOW_BUILD)/floorplan/outline.log)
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
	  --config $(FLOW_CONFIG) --outline-mk $(FLOW_BUILD)/floorplan/outline.mk \
	  --outline $(FLOW_BUILD)/floorplan/outline.rpt --scan $(ORFS_REPORTS)/scan_chains.rpt

# The check must reject a layout that breaks every target
check-floorplan-bad:
	! $(call check_floorplan,tests/cases/floorplan_bad)

# Clock tree, routing, GDS, the timing ECO and the hand-off views
#
# The same content hashes go on past placement. The views are written from
# the ECO's database, one corner to a session.

ECO_DIR = $(FLOW_BUILD)/eco
ECO_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc capture:constraints/capture.sdc
ECO_SCRIPTS = flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_report.tcl flow/fastroute.tcl

CTS_HASH := $(call stage_hash,$(PLACE_HASH),$(CTS_INPUTS))
ROUTE_HASH := $(call stage_hash,$(CTS_HASH),$(ROUTE_INPUTS))
FINAL_HASH := $(call stage_hash,$(ROUTE_HASH),flow/final_image.tcl)
ECO_HASH := $(call stage_hash,$(FINAL_HASH) $(ECO_MODES) $(ECO_SETUP_OPTIONS) $(ECO_HOLD_OPTIONS),\
  $(ECO_SCRIPTS) $(wildcard constraints/*.sdc))
VIEW_MODES = func shift capture
VIEW_SDCS ?= $(VIEW_MODES:%=constraints/%.sdc)
VIEW_MODEL_EXCEPTIONS ?= flow/model_exceptions.sdc
VIEWS_HASH := $(call stage_hash,$(ECO_HASH) $(VIEW_MODES),flow/handoff.tcl flow/timing_view.tcl \
  $(VIEW_MODEL_EXCEPTIONS) $(VIEW_SDCS))

CTS_STAMP = $(STAMPS)/cts-$(CTS_HASH)
ROUTE_STAMP = $(STAMPS)/route-$(ROUTE_HASH)
FINAL_STAMP = $(STAMPS)/final-$(FINAL_HASH)
ECO_STAMP = $(STAMPS)/eco-$(ECO_HASH)
VIEWS_STAMP = $(STAMPS)/views-$(VIEWS_HASH)
FINAL_DIR = $(FLOW_BUILD)/final
VIEWS_DIR = $(FLOW_BUILD)/views

$(call stamp_if,$(CTS_STAMP),$(ORFS_RESULTS)/4_cts.odb)
$(call stamp_if,$(ROUTE_STAMP),$(ORFS_RESULTS)/5_route.odb)
$(call stamp_if,$(FINAL_STAMP),$(FINAL_DIR)/$(DESIGN_NAME).gds)
$(call stamp_if,$(ECO_STAMP),$(ECO_DIR)/$(DESIGN_NAME).gds)
$(call stamp_if,$(VIEWS_STAMP),$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib)

.PHONY: cts route final eco eco-tight views
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
eco: $(ECO_STAMP)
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

# Timing ECO on the final layout
#
# The final database is repaired by sizing and buffering alone, in every mode at the slow and
# fast corners and on the sign-off's parasitics, and routed again where it changed. Its slack
# before and after is read in one session for each mode and corner, as the sign-off reads it.
# Extraction runs in OpenROAD, whose extractor the sign-off uses. The router's own extraction
# read the worst path of the hand-off layout 40 ps slower.
ECO_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_RESULTS = orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base

# $(1): DEF, $(2): folder for the SPEF of each corner
define eco_extract
	ECO_DEF=$(abspath $(1)) ECO_SPEF_DIR=$(abspath $(2)) ECO_RCX_RULES=$(ECO_RULES) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads $(FLOW_THREADS) -exit -no_splash \
	  flow/eco_extract.tcl > $(2)/extract.log 2>&1 || (tail -20 $(2)/extract.log; false)
endef

# $(1): database, $(2): folder of the SPEF and results, $(3): mode, $(4): SDC, $(5): corner
define eco_timing
	ECO_DB=$(abspath $(1)) ECO_SPEF=$(abspath $(2)/$(5).spef) ECO_SDC=$(4) ECO_LIBS="$(VIEW_LIBS_$(5))" \
	  ECO_STATE=$(notdir $(2)) ECO_MODE=$(3) ECO_CORNER=$(5) ECO_TIMING=$(abspath $(2)/timing.txt) \
	  $(call run_layout_script,flow/eco_timing.tcl,$(2)/timing_$(3)_$(5).log)

endef

# $(1): database, $(2): folder of the SPEF and results, $(3): modes as MODE:SDC
eco_timing_all = $(foreach entry,$(3),$(foreach corner,slow fast,\
  $(call eco_timing,$(1),$(2),$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))),$(corner))))

# $(1): layout folder, $(2): output folder, $(3): modes as MODE:SDC
define run_eco
	rm -rf $(2) && mkdir -p $(2)/before $(2)/after $(2)/$(ECO_RESULTS)
	$(call eco_extract,$(1)/$(DESIGN_NAME).def,$(2)/before)
	$(call eco_timing_all,$(1)/$(DESIGN_NAME).odb,$(2)/before,$(3))
	ECO_DB=$(abspath $(1)/$(DESIGN_NAME).odb) ECO_SPEF_DIR=$(abspath $(2)/before) ECO_MODES="$(3)" \
	  ECO_LIBS_slow="$(VIEW_LIBS_slow)" ECO_LIBS_fast="$(VIEW_LIBS_fast)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	  ECO_REPORTS=$(abspath $(2)) ECO_RESULT=$(abspath $(2)/$(ECO_RESULTS)/6_1_fill.odb) \
	  $(call run_layout_script,flow/eco.tcl,$(2)/eco.log)
	cp $(1)/$(DESIGN_NAME).sdc $(2)/$(ECO_RESULTS)/6_1_fill.sdc
	$(call run_layout_flow,do-6_report do-gds,$(2)/orfs)
	for suffix in odb def v spef gds; do \
	  cp $(2)/$(ECO_RESULTS)/6_final.$$suffix $(2)/$(DESIGN_NAME).$$suffix || exit 1; \
	done
	cp $(1)/$(DESIGN_NAME).sdc $(2)/$(DESIGN_NAME).sdc
	FLOW_DEF=$(abspath $(2)/$(DESIGN_NAME).def) FLOW_IMAGE=$(abspath $(2)/$(DESIGN_NAME).png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/final_image.tcl > $(2)/image.log 2>&1
	$(call eco_extract,$(2)/$(DESIGN_NAME).def,$(2)/after)
	$(call eco_timing_all,$(2)/$(DESIGN_NAME).odb,$(2)/after,$(3))
	tclsh flow/eco_report.tcl $(2) $(words $(3))
endef

$(ECO_STAMP): | $(FINAL_STAMP)
	$(call run_eco,$(FINAL_DIR),$(ECO_DIR),$(ECO_MODES))
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/eco-* && touch $@

# The same ECO on the final layout, with the functional constraints tightened
ECO_TIGHT_MODES = func:tests/cases/eco_tight/func.sdc shift:constraints/shift.sdc capture:constraints/capture.sdc

eco-tight: | $(FINAL_STAMP)
	$(call run_eco,$(FINAL_DIR),build/eco-tight,$(ECO_TIGHT_MODES))

# Hand-off views
# The parasitics of each corner are extracted as for the ECO, and the constraints
# of each mode and each corner's timing view are written in a session of their own,
# from the layout in VIEWS_FROM. The timing views read the functional constraints
# without their driving cells, which would otherwise be counted into every arc of
# the model, and with the model's own exceptions.
VIEWS_FROM = $(ECO_DIR)
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

$(VIEWS_STAMP): | $(ECO_STAMP)
	mkdir -p $(VIEWS_DIR)
	$(call eco_extract,$(VIEWS_FROM)/$(DESIGN_NAME).def,$(VIEWS_DIR))
	mv $(VIEWS_DIR)/slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
	mv $(VIEWS_DIR)/fast.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
	set -- $(abspath $(VIEW_SDCS)); for mode in $(VIEW_MODES); do \
	  FLOW_DB=$(abspath $(VIEWS_FROM)/$(DESIGN_NAME).odb) FLOW_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef) \
	    VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_MODE=$$mode VIEW_SDC=$$1 \
	    FLOW_OUT=$(abspath $(VIEWS_DIR)) DESIGN_NAME=$(DESIGN_NAME) \
	    $(call run_layout_script,flow/handoff.tcl,$(VIEWS_DIR)/handoff_$$mode.log) || exit 1; \
	  shift; \
	done
	cp $(VIEWS_FROM)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).v
	awk '/^set_driving_cell/ {skip = 1} !skip {print} {if (!/\\$$/) skip = 0}' \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc | cat - $(VIEW_MODEL_EXCEPTIONS) > $(VIEWS_DIR)/timing_model.sdc
	FLOW_DB=$(abspath $(VIEWS_FROM)/$(DESIGN_NAME).odb) VIEW_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef) \
	  VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" FLOW_OUT=$(abspath $(VIEWS_DIR)) DESIGN_NAME=$(DESIGN_NAME) \
	  $(call run_layout_script,flow/timing_view.tcl,$(VIEWS_DIR)/timing_view_slow.log)
	FLOW_DB=$(abspath $(VIEWS_FROM)/$(DESIGN_NAME).odb) VIEW_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef) \
	  VIEW_CORNER=fast VIEW_LIBS="$(VIEW_LIBS_fast)" FLOW_OUT=$(abspath $(VIEWS_DIR)) DESIGN_NAME=$(DESIGN_NAME) \
	  $(call run_layout_script,flow/timing_view.tcl,$(VIEWS_DIR)/timing_view_fast.log)
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/views-* && touch $@

# Release 2.1: release 2.0's RTL laid out again, with spare cells and decap
#
# The layout starts from release 2.0's synthesized netlist. The stages of flow/flow.mk run in a
# make of their own with the settings and hooks of flow/spares and their own build folder.

SPARES_BUILD = build/spares
SPARES_CONFIG = signoff/bch_decoder_spares.toml
SPARES_FLOW_THREADS = 7
SPARES_FLOW_VARS = FLOW_BUILD=$(SPARES_BUILD)/flow FLOW_THREADS=$(SPARES_FLOW_THREADS) \
  FLOW_CONFIG=flow/spares/config.mk RTL_FILES="$(P8_RTL_FILES)" FLOORPLAN_SCRIPT=flow/p8/floorplan.tcl \
  FLOORPLAN_INPUTS="flow/config.mk flow/p8/config.mk flow/spares/config.mk flow/p8/outline.mk \
    flow/p8/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/tracks.tcl \
    flow/spares/fastroute.tcl" \
  PLACE_INPUTS="flow/scan_stitch.tcl flow/report_place.tcl flow/spares/unit_regions.tcl \
    flow/spares/pin_registers.tcl \
    flow/spares/post_global_place.tcl flow/p8/port_buffers.tcl flow/spares/spare_cells.tcl \
    flow/spares/hub.tcl flow/spares/wake_terms.tcl flow/spares/wake_cones.tcl \
    flow/spares/wake_nets.tcl" \
  CTS_INPUTS="flow/spares/clock_gates.tcl flow/p8/post_cts.tcl flow/post_cts.tcl flow/clock_report.tcl" \
  ROUTE_INPUTS="flow/global_route.tcl flow/route_gate.tcl flow/spares/route_start.tcl" \
  ECO_MODES="func:constraints/func.sdc shift:constraints/shift.sdc capture:constraints/capture_scan_en.sdc" \
  VIEW_SDCS="constraints/func.sdc constraints/shift.sdc constraints/capture_scan_en.sdc" \
  VIEW_MODEL_EXCEPTIONS="flow/model_exceptions.sdc eco/model_exceptions.sdc spares/model_exceptions.sdc"
SPARES_FLOW_MAKE = $(MAKE) --no-print-directory $(SPARES_FLOW_VARS)
SPARES_LAYOUT = $(SPARES_BUILD)/flow/eco
SPARES_VIEWS = $(SPARES_BUILD)/flow/views
SPARES_PLACED_DEF = $(SPARES_BUILD)/flow/placed/$(DESIGN_NAME).placed.def

.PHONY: spares-netlist spares-place spares-cts spares-route spares-views

# Release 2.0's synthesized netlist with its stamp, which carries the same content hash here
spares-netlist: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) synth
	stamp=$$(basename $(P8_BUILD)/flow/stamps/synth-*); \
	if [ -f $(SPARES_BUILD)/flow/stamps/$$stamp ] \
	    && cmp -s $(P8_BUILD)/flow/synth/$(DESIGN_NAME).v $(SPARES_BUILD)/flow/synth/$(DESIGN_NAME).v; then \
	  echo "spares-netlist: release 2.0's netlist is in place"; \
	else \
	  rm -rf $(SPARES_BUILD)/flow/synth && mkdir -p $(SPARES_BUILD)/flow/stamps \
	    && cp -a $(P8_BUILD)/flow/synth $(SPARES_BUILD)/flow/synth \
	    && rm -f $(SPARES_BUILD)/flow/stamps/synth-* && cp -a $(P8_BUILD)/flow/stamps/$$stamp $(SPARES_BUILD)/flow/stamps/; \
	fi

spares-place: spares-netlist
	$(SPARES_FLOW_MAKE) place

spares-cts: spares-netlist
	$(SPARES_FLOW_MAKE) cts

spares-route: spares-netlist
	$(SPARES_FLOW_MAKE) route

spares-views: spares-netlist
	$(SPARES_FLOW_MAKE) views
	sed -i '1s/written by make views/written by make spares-views/' $(addprefix $(SPARES_VIEWS)/,$(RELEASE_VIEWS))

# Lock, design and testbench checks of release 2.1's configuration
.PHONY: spares-bench
spares-bench: $(P8_SOURCE_STAMP)
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/spares-bench

# Constraints and taps on the placed layout, and equivalence of the placed netlist with the RTL
.PHONY: spares-early spares-placed-equivalence
spares-early: spares-netlist
	$(SPARES_FLOW_MAKE) place
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --early $(SPARES_PLACED_DEF) --out $(SIGNOFF_OUT)/spares-early

spares-placed-equivalence: spares-netlist
	$(SPARES_FLOW_MAKE) equivalence

# Floorplan and scan targets, with release 1.1's pin order as for release 2.0
SPARES_FLOORPLAN_BAD = $(SPARES_BUILD)/floorplan_bad
spares_check_floorplan = python3 scripts/check_floorplan.py --sram-lef $(SRAM_LEF) --def $(1) \
  --config flow/config.mk --config flow/p8/config.mk --config flow/spares/config.mk \
  --outline-mk $(SPARES_BUILD)/flow/floorplan/outline.mk --outline $(SPARES_BUILD)/flow/floorplan/outline.rpt \
  --scan $(SPARES_BUILD)/flow/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt \
  --pin-order-lef views/1.1/$(DESIGN_NAME).lef --off-chain 'spare_*'

.PHONY: spares-check-floorplan spares-check-floorplan-bad
spares-check-floorplan:
	test -f $(SPARES_PLACED_DEF) || (echo "spares-check-floorplan: no placed layout $(SPARES_PLACED_DEF)"; false)
	$(call spares_check_floorplan,$(SPARES_PLACED_DEF))

spares-check-floorplan-bad:
	test -f $(SPARES_PLACED_DEF) || (echo "spares-check-floorplan-bad: no placed layout $(SPARES_PLACED_DEF)"; false)
	mkdir -p $(SPARES_FLOORPLAN_BAD)
	python3 scripts/swap_pins.py $(SPARES_PLACED_DEF) $(SPARES_FLOORPLAN_BAD)/placed.def 'ch0_tdata[0]' 'ch0_tdata[1]'
	! $(call spares_check_floorplan,$(SPARES_FLOORPLAN_BAD)/placed.def) > $(SPARES_FLOORPLAN_BAD)/check.log \
	  || (cat $(SPARES_FLOORPLAN_BAD)/check.log; echo "spares-check-floorplan-bad: the swapped pins were accepted"; false)
	grep "^FAIL  pin order on the north edge" $(SPARES_FLOORPLAN_BAD)/check.log
	tail -1 $(SPARES_FLOORPLAN_BAD)/check.log

# Registers at their pins, wake terms and bus lengths, on the placed and the routed layout
# Every read register within 300 um of its SRAM pin, every output register within 150 um of its
# port and every channel's wake term within 1.2 mm. Release 2.0's layout fails them
# (layout-measures-bad).
SPARES_MEASURES = MEASURES_MAX_READ_UM=300 MEASURES_MAX_OUTPUT_UM=150 MEASURES_MAX_WAKE_UM=1200

.PHONY: spares-measures spares-measures-placed
spares-measures-placed:
	$(MAKE) --no-print-directory layout-measures MEASURES_DEF=$(SPARES_PLACED_DEF) \
	  MEASURES_OUT=$(SPARES_BUILD)/measures/placed $(SPARES_MEASURES)

spares-measures: spares-views
	$(MAKE) --no-print-directory layout-measures MEASURES_DEF=$(SPARES_LAYOUT)/$(DESIGN_NAME).def \
	  MEASURES_OUT=$(SPARES_BUILD)/measures/routed $(SPARES_MEASURES)

# Input pin capacitance of the views, to release 2.0's bounds
.PHONY: spares-input-cap
spares-input-cap: spares-views
	$(P8_INPUT_CAP) $(SPARES_VIEWS)/$(DESIGN_NAME)_slow.lib $(SPARES_VIEWS)/$(DESIGN_NAME)_fast.lib

# Hand-off views of release 2.1, committed in views/2.1
.PHONY: spares-release-views spares-release-sums spares-readme-image
spares-release-views: spares-views
	mkdir -p views/2.1
	cp $(addprefix $(SPARES_VIEWS)/,$(RELEASE_VIEWS)) views/2.1/

spares-release-sums: spares-views
	@python3 scripts/release_sums.py --gds $(SPARES_LAYOUT)/$(DESIGN_NAME).gds \
	  --netlist $(SPARES_VIEWS)/$(DESIGN_NAME).v \
	  --spef $(SPARES_VIEWS)/$(DESIGN_NAME)_slow.spef $(SPARES_VIEWS)/$(DESIGN_NAME)_fast.spef

spares-readme-image: spares-views
	convert $(SPARES_LAYOUT)/$(DESIGN_NAME).png -resize 480x -colors 64 doc/images/bch_decoder.png

# Own checks on release 2.1's layout and sources
SPARES_CHECK_VARS = SCAN_NETLIST=$(SPARES_LAYOUT)/$(DESIGN_NAME).v \
  SCAN_REPORT=$(SPARES_BUILD)/flow/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt \
  POWER_NETLIST=$(SPARES_LAYOUT)/$(DESIGN_NAME).v POWER_SDC=$(SPARES_LAYOUT)/$(DESIGN_NAME).sdc \
  POWER_SPEF=$(SPARES_LAYOUT)/$(DESIGN_NAME).spef POWER_BUILD=build/power/spares \
  VIEWS_DIR=$(SPARES_VIEWS) MODEL_CHECK_DIR=build/model_check/spares MODEL_CHECK_OPTIONS=--layout-only=rst_n:hclk \
  MODEL_CHECK_SDC=scripts/model_check_scan_en.sdc \
  PATHS_LAYOUT=$(SPARES_LAYOUT) PATHS_OUT=build/paths/spares PATHS_SDC_capture=constraints/capture_scan_en.sdc \
  MTBF_NETLIST=$(SPARES_LAYOUT)/$(DESIGN_NAME).v MTBF_SPEF=$(SPARES_LAYOUT)/$(DESIGN_NAME).spef \
  MTBF_BUILD=build/mtbf/spares \
  MTBF_OPTIONS="--reset-synchronizer rst_n u_cdc_config.u_core_reset_sync.u_sync hclk" \
  XCHECK_BUILD=build/xcheck/spares DESIGN_FILES="$(P8_RTL_FILES)" \
  LINT_BUILD=build/lint/spares SCAN_BUILD=build/scan/spares MODEL_CHECK_VIEWS= SCAN_OPTIONS="--off-chain 'spare_*'" INPUT_CAP_BAD_LOG=$(SPARES_BUILD)/input_cap_bad.log
SPARES_OWN_CHECKS = p8-lint lint-bad scan-shift scan-shift-broken xcheck xcheck-bad idle-power idle-power-bad \
  model-check model-check-bad worst-paths worst-paths-bad mtbf mtbf-bad \
  spares-check-floorplan spares-check-floorplan-bad spares-measures layout-measures-bad \
  spares-input-cap p8-input-cap-bad spares-equivalence spares-equivalence-bad

.PHONY: spares-own-checks spares-signoff
spares-own-checks: spares-views
	$(MAKE) --no-print-directory -j1 $(SPARES_OWN_CHECKS) $(SPARES_CHECK_VARS)

# Release 2.1's whole sign-off, then the own checks on its layout
spares-signoff: spares-views
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bch_decoder_spares
	$(MAKE) --no-print-directory spares-own-checks

# Metal-only trial of the spare cells
# A scratch copy of the routed database gets a spare buffer in one net, routed on the touched
# nets only, and the frozen check holds it to the unchanged layout with base_layers kept. It is
# a record of what such a change takes, outside the sign-off and the release.
SPARES_TRIAL = $(SPARES_BUILD)/trial
TRIAL_SPARE ?= spare_4_4_buf
TRIAL_NET ?= _05543_
TRIAL_LOAD ?= _51906_
TRIAL_PIN ?= B2

.PHONY: spares-trial
spares-trial: spares-views
	rm -rf $(SPARES_TRIAL) && mkdir -p $(SPARES_TRIAL)
	cp $(SPARES_LAYOUT)/$(DESIGN_NAME).odb $(SPARES_TRIAL)/start.odb
	TRIAL_DB=$(abspath $(SPARES_TRIAL))/start.odb TRIAL_OUT=$(abspath $(SPARES_TRIAL)) \
	  TRIAL_SPARE=$(TRIAL_SPARE) TRIAL_NET=$(TRIAL_NET) TRIAL_LOAD=$(TRIAL_LOAD) TRIAL_PIN=$(TRIAL_PIN) \
	  $(call run_layout_script,tests/spare_trial/spare_trial.tcl,$(SPARES_TRIAL)/trial.log)
	grep '^Trial:' $(SPARES_TRIAL)/trial.log
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) bash tests/spare_trial/gds.sh $(abspath $(SPARES_TRIAL))
	signoff run tests/spare_trial/trial.toml -j 2 --only frozen,routing,antenna,placement \
	  --out $(SIGNOFF_OUT)/spares-trial

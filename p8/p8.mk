# Release 2.0: release 1.1's design at Chien parallelism 8, laid out anew
#
# The sources are release 1.1's patched copy with p8/rtl.patch on top, under build/p8/src.
# Stamps are named by content hashes, as in flow/flow.mk.

P8_BUILD = build/p8
P8_SRC ?= $(P8_BUILD)/src
P8_CONFIG = signoff/bch_decoder_p8.toml
P8_STAMPS = $(P8_BUILD)/stamps

P8_SOURCE_HASH := $(call stage_hash,p8/rtl.patch $(ECO1_SOURCE_HASH),p8/rtl.patch)
P8_SOURCE_STAMP = $(P8_STAMPS)/source-$(P8_SOURCE_HASH)
$(call stamp_if,$(P8_SOURCE_STAMP),$(P8_SRC)/rtl/bch_pkg.sv)

# RTL files of the copy, in the order of design.json
P8_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("p8/design.json"))["files"]))')

.PHONY: p8-source p8-bench

# Patched copy
p8-source: $(P8_SOURCE_STAMP)

$(P8_SOURCE_STAMP): $(ECO1_SOURCE_STAMP)
	case "$(P8_SRC)" in $(P8_BUILD)/*) ;; *) echo "p8-source: refusing to rebuild $(P8_SRC)"; exit 1;; esac
	rm -rf $(P8_SRC) && mkdir -p $(P8_SRC)
	cp -r $(ECO1_SRC)/. $(P8_SRC)/
	patch -s -d $(P8_SRC) -p1 --no-backup-if-mismatch < p8/rtl.patch
	mkdir -p $(P8_STAMPS) && rm -f $(P8_STAMPS)/source-* && touch $@

# Lock, design and testbench checks of release 2.0's configuration, its coverage and mutants
.PHONY: p8-coverage p8-mutants p8-unit
p8-bench: $(P8_SOURCE_STAMP)
	signoff run $(P8_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/p8-bench

p8-coverage: $(P8_SOURCE_STAMP)
	signoff run $(P8_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_OUT)/p8-coverage

p8-mutants: $(P8_SOURCE_STAMP)
	signoff run $(P8_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(SIGNOFF_OUT)/p8-mutants

# Unit testbenches of the copy: the solver and the Chien array at P = 8, the register bank and
# the crossings
p8-unit: $(P8_SOURCE_STAMP)
	sh $(P8_SRC)/tests/unit/run_units.sh 8
	OUT=$(abspath $(P8_BUILD)/unit) bash $(P8_SRC)/tests/unit/run_fabric.sh

# Layout of release 2.0
# The stages of flow/flow.mk run in a make of their own on the copy's RTL, with the settings
# and hooks of flow/p8 and their own build folder and thread count.
P8_FLOW_THREADS = 7
P8_FLOW_VARS = FLOW_BUILD=$(P8_BUILD)/flow FLOW_THREADS=$(P8_FLOW_THREADS) FLOW_CONFIG=flow/p8/config.mk \
  RTL_FILES="$(P8_RTL_FILES)" FLOORPLAN_SCRIPT=flow/p8/floorplan.tcl \
  FLOORPLAN_INPUTS="flow/config.mk flow/p8/config.mk $(wildcard flow/p8/outline.mk) flow/p8/floorplan.tcl \
    flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl" \
  PLACE_INPUTS="flow/scan_stitch.tcl flow/report_place.tcl flow/p8/chien_region.tcl flow/p8/port_buffers.tcl" \
  CTS_INPUTS="flow/p8/clock_gates.tcl flow/p8/post_cts.tcl flow/post_cts.tcl flow/clock_report.tcl" \
  VIEW_MODEL_EXCEPTIONS="flow/model_exceptions.sdc eco/model_exceptions.sdc"
P8_FLOW_MAKE = $(MAKE) --no-print-directory $(P8_FLOW_VARS)
P8_LAYOUT = $(P8_BUILD)/flow/eco
P8_VIEWS = $(P8_BUILD)/flow/views

.PHONY: p8-synth p8-place p8-route p8-views

p8-synth: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) synth

p8-place: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) place

p8-route: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) route

p8-views: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) views
	sed -i '1s/written by make views/written by make p8-views/' $(addprefix $(P8_VIEWS)/,$(RELEASE_VIEWS))

# Placed cells by unit, from the placed DEF of p8-place
# The count runs on a copy, whose hash heads the report, because a layout run may write the
# DEF again meanwhile.
P8_UNITS_OUT = $(P8_BUILD)/units
P8_PLACED_DEF = $(P8_BUILD)/flow/placed/$(DESIGN_NAME).placed.def

.PHONY: p8-placed-units
p8-placed-units:
	test -f $(P8_PLACED_DEF) || (echo "p8-placed-units: no placed layout $(P8_PLACED_DEF)"; false)
	mkdir -p $(P8_UNITS_OUT)
	cp $(P8_PLACED_DEF) $(P8_UNITS_OUT)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) UNITS_DEF=$(abspath $(P8_UNITS_OUT)/placed.def) \
	  UNITS_REPORT=$(abspath $(P8_UNITS_OUT))/placed_units.rpt \
	  openroad -threads 4 -exit -no_splash scripts/placed_units.tcl \
	  > $(P8_UNITS_OUT)/placed_units.log 2>&1 || (tail -20 $(P8_UNITS_OUT)/placed_units.log; false)
	cat $(P8_UNITS_OUT)/placed_units.rpt

# Floorplan and scan targets of release 2.0
# Release 1.1's committed abstract is the reference for the pin order, which release 2.0 must keep.
P8_FLOORPLAN = $(P8_BUILD)/flow/floorplan
P8_FLOORPLAN_BAD = $(P8_BUILD)/floorplan_bad
p8_check_floorplan = python3 scripts/check_floorplan.py --sram-lef $(SRAM_LEF) --def $(1) \
  --config flow/config.mk --config flow/p8/config.mk \
  --outline-mk $(P8_FLOORPLAN)/outline.mk --outline $(P8_FLOORPLAN)/outline.rpt \
  --scan $(P8_BUILD)/flow/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt \
  --pin-order-lef views/1.1/$(DESIGN_NAME).lef

p8-check-floorplan:
	test -f $(P8_PLACED_DEF) || (echo "p8-check-floorplan: no placed layout $(P8_PLACED_DEF)"; false)
	$(call p8_check_floorplan,$(P8_PLACED_DEF))

# The check must reject release 2.0's layout with two channel pins swapped on the north edge
.PHONY: p8-check-floorplan-bad
p8-check-floorplan-bad:
	test -f $(P8_PLACED_DEF) || (echo "p8-check-floorplan-bad: no placed layout $(P8_PLACED_DEF)"; false)
	mkdir -p $(P8_FLOORPLAN_BAD)
	python3 scripts/swap_pins.py $(P8_PLACED_DEF) $(P8_FLOORPLAN_BAD)/placed.def 'ch0_tdata[0]' 'ch0_tdata[1]'
	! $(call p8_check_floorplan,$(P8_FLOORPLAN_BAD)/placed.def) > $(P8_FLOORPLAN_BAD)/check.log \
	  || (cat $(P8_FLOORPLAN_BAD)/check.log; echo "p8-check-floorplan-bad: the swapped pins were accepted"; false)
	grep "^FAIL  pin order on the north edge" $(P8_FLOORPLAN_BAD)/check.log
	tail -1 $(P8_FLOORPLAN_BAD)/check.log

# Constraints and taps on the placed layout, and equivalence of the placed netlist with the RTL
.PHONY: p8-early p8-placed-equivalence
p8-early: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) place
	signoff run $(P8_CONFIG) -j $(SIGNOFF_JOBS) --early $(P8_PLACED_DEF) --out $(SIGNOFF_OUT)/p8-early

p8-placed-equivalence: $(P8_SOURCE_STAMP)
	$(P8_FLOW_MAKE) equivalence

# Input pin capacitance of the views
# Every input but the clocks has a buffer at its pin, and each clock the root inverter of its
# tree, so an input's capacitance in either Liberty model is a cell's input and a few microns of
# wire. The bounds are stated in the integration notes. Release 1.0's views, with their long
# input wires, must fail them.
P8_INPUT_CAP = python3 scripts/input_cap.py --max-pf 0.010 --pin-max-pf clk=0.030 --pin-max-pf hclk=0.030 \
  --min-inputs 100

.PHONY: p8-input-cap p8-input-cap-bad
p8-input-cap: p8-views
	$(P8_INPUT_CAP) $(P8_VIEWS)/$(DESIGN_NAME)_slow.lib $(P8_VIEWS)/$(DESIGN_NAME)_fast.lib

INPUT_CAP_BAD_LOG ?= $(P8_BUILD)/input_cap_bad.log

p8-input-cap-bad:
	mkdir -p $(dir $(INPUT_CAP_BAD_LOG))
	! $(P8_INPUT_CAP) views/$(DESIGN_NAME)_slow.lib views/$(DESIGN_NAME)_fast.lib > $(INPUT_CAP_BAD_LOG)
	tail -3 $(INPUT_CAP_BAD_LOG)
	grep -q '^INPUT CAP FAIL' $(INPUT_CAP_BAD_LOG)

# Hand-off views of release 2.0, committed in views/2.0
.PHONY: p8-release-views p8-release-sums p8-readme-image
p8-release-views: p8-views
	mkdir -p views/2.0
	cp $(addprefix $(P8_VIEWS)/,$(RELEASE_VIEWS)) views/2.0/

# Sums of the GDS, netlist and SPEF of release 2.0, without their build dates
p8-release-sums: p8-views
	@python3 scripts/release_sums.py --gds $(P8_LAYOUT)/$(DESIGN_NAME).gds --netlist $(P8_VIEWS)/$(DESIGN_NAME).v \
	  --spef $(P8_VIEWS)/$(DESIGN_NAME)_slow.spef $(P8_VIEWS)/$(DESIGN_NAME)_fast.spef

# The README's picture, of release 2.0's routed layout
p8-readme-image: p8-views
	convert $(P8_LAYOUT)/$(DESIGN_NAME).png -resize 480x -colors 64 doc/images/bch_decoder.png

# Own checks on release 2.0's layout and sources
# The checks of scripts/ run again with release 2.0's netlist, parasitics, views and RTL.
P8_CHECK_VARS = SCAN_NETLIST=$(P8_LAYOUT)/$(DESIGN_NAME).v \
  SCAN_REPORT=$(P8_BUILD)/flow/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt \
  POWER_NETLIST=$(P8_LAYOUT)/$(DESIGN_NAME).v POWER_SDC=$(P8_LAYOUT)/$(DESIGN_NAME).sdc \
  POWER_SPEF=$(P8_LAYOUT)/$(DESIGN_NAME).spef POWER_BUILD=build/power/p8 \
  VIEWS_DIR=$(P8_VIEWS) MODEL_CHECK_DIR=build/model_check/p8 MODEL_CHECK_OPTIONS=--layout-only=rst_n:hclk \
  PATHS_LAYOUT=$(P8_LAYOUT) PATHS_OUT=build/paths/p8 \
  MTBF_NETLIST=$(P8_LAYOUT)/$(DESIGN_NAME).v MTBF_SPEF=$(P8_LAYOUT)/$(DESIGN_NAME).spef MTBF_BUILD=build/mtbf/p8 \
  MTBF_OPTIONS="--reset-synchronizer rst_n u_cdc_config.u_core_reset_sync.u_sync hclk" \
  XCHECK_BUILD=build/xcheck/p8 DESIGN_FILES="$(P8_RTL_FILES)" \
  LINT_BUILD=build/lint/p8 SCAN_BUILD=build/scan/p8 MODEL_CHECK_VIEWS=
P8_OWN_CHECKS = p8-lint lint-bad scan-shift scan-shift-broken xcheck idle-power idle-power-bad \
  model-check model-check-bad worst-paths worst-paths-bad mtbf mtbf-bad \
  p8-check-floorplan p8-check-floorplan-bad p8-input-cap p8-input-cap-bad p8-equivalence p8-equivalence-bad

.PHONY: p8-lint p8-own-checks p8-signoff

p8-lint: $(P8_SOURCE_STAMP)
	mkdir -p $(LINT_BUILD)/p8
	python3 -c 'import json; d = json.load(open("p8/design.json")); print("--top-module", d["top"]); \
	  [print(f) for f in d["files"]]' > $(LINT_BUILD)/p8/files.f
	$(call lint_run,$(LINT_BUILD)/p8/files.f)

p8-own-checks: p8-views
	$(MAKE) --no-print-directory -j1 $(P8_OWN_CHECKS) $(P8_CHECK_VARS)

# Release 2.0's whole sign-off, then the own checks on its layout
p8-signoff: p8-views
	signoff run $(P8_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bch_decoder_p8
	$(MAKE) --no-print-directory p8-own-checks

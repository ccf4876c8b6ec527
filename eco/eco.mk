# ECO 1 (release 1.1): the configuration crossing of release 1.0, changed as a patch on a copy
# of the sources and as a script on release 1.0's routed layout
#
# Release 1.0's sources, constraints and flow scripts stay as they are. The patches apply to a
# copy under build/eco1/src, and the ECO's own stages take release 1.0's ECO database as their
# start. Stamps are named by content hashes, as in flow/flow.mk.

ECO1_BUILD = build/eco1
ECO1_SRC ?= $(ECO1_BUILD)/src
ECO1_CONFIG = signoff/bch_decoder_eco1.toml
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED = rtl tb tests
ECO1_STAMPS = $(ECO1_BUILD)/stamps

ECO1_SOURCE_FILES := $(sort $(shell find $(ECO1_COPIED) -type f))
ECO1_SOURCE_HASH := $(call stage_hash,$(ECO1_PATCHES) $(ECO1_SOURCE_FILES),$(ECO1_PATCHES) $(ECO1_SOURCE_FILES))
ECO1_SOURCE_STAMP = $(ECO1_STAMPS)/source-$(ECO1_SOURCE_HASH)
$(call stamp_if,$(ECO1_SOURCE_STAMP),$(ECO1_SRC)/rtl/bch_cdc_config.sv)
# The copy's RTL alone, so that a change of the tests leaves synthesis and layout alone
ECO1_RTL_SOURCE_HASH := $(call stage_hash,eco/rtl.patch $(RTL_FILES),eco/rtl.patch $(RTL_FILES))

# RTL files of the patched copy, in the order of design.json
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-source eco1-bench eco1-crossing eco1-crossing-bad eco1-unit

# Patched copy
eco1-source: $(ECO1_SOURCE_STAMP)

$(ECO1_SOURCE_STAMP):
	case "$(ECO1_SRC)" in $(ECO1_BUILD)/*) ;; *) echo "eco1-source: refusing to rebuild $(ECO1_SRC)"; exit 1;; esac
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/source-* && touch $@

# Synthesis of the copy and the ECO on release 1.0's routed layout
include eco/layout.mk

# Lock, design and testbench checks of the ECO's configuration
eco1-bench: $(ECO1_SOURCE_STAMP)
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

# Crossing tests at the three clock settings, with the handshake checks bound in
# They must pass on the patched copy, and fail on release 1.0's RTL with the same tests.
ECO1_CROSSING = $(ECO1_BUILD)/crossing
ECO1_RELEASE_TESTS = $(ECO1_BUILD)/release-1.0-tests

eco1-crossing: $(ECO1_SOURCE_STAMP)
	bash $(ECO1_SRC)/tests/crossing/run_crossing.sh $(ECO1_SRC) $(ECO1_CROSSING)/eco1

# Unit testbenches of the register bank and the crossings, on the patched copy
eco1-unit: $(ECO1_SOURCE_STAMP)
	OUT=$(abspath $(ECO1_BUILD)/unit) bash $(ECO1_SRC)/tests/unit/run_fabric.sh

eco1-crossing-bad:
	rm -rf $(ECO1_RELEASE_TESTS) && mkdir -p $(ECO1_RELEASE_TESTS)
	cp -r $(ECO1_COPIED) $(ECO1_RELEASE_TESTS)/
	patch -s -d $(ECO1_RELEASE_TESTS) -p1 --no-backup-if-mismatch < eco/tests.patch
	! bash $(ECO1_RELEASE_TESTS)/tests/crossing/run_crossing.sh $(ECO1_RELEASE_TESTS) \
	  $(ECO1_CROSSING)/release-1.0 > $(ECO1_CROSSING)/release-1.0.txt
	cat $(ECO1_CROSSING)/release-1.0.txt
	test "$$(grep -c '^FAIL ' $(ECO1_CROSSING)/release-1.0.txt)" = 3

# Hand-off views of release 1.1
# As for release 1.0 (flow/flow.mk), from the ECO's layout: each corner's parasitics, the
# constraints of each mode and each corner's timing view in a session of its own.
ECO1_LAYOUT = $(ECO1_BUILD)/layout
ECO1_VIEWS = $(ECO1_BUILD)/views
ECO1_VIEWS_HASH := $(call stage_hash,$(ECO1_LAYOUT_HASH) $(VIEW_MODES),flow/handoff.tcl flow/timing_view.tcl \
  flow/model_exceptions.sdc eco/model_exceptions.sdc $(VIEW_MODES:%=constraints/%.sdc))
ECO1_VIEWS_STAMP = $(ECO1_STAMPS)/views-$(ECO1_VIEWS_HASH)
$(call stamp_if,$(ECO1_VIEWS_STAMP),$(ECO1_VIEWS)/$(DESIGN_NAME)_fast.lib)

# $(1): corner
define eco1_timing_view
	FLOW_DB=$(abspath $(ECO1_LAYOUT)/$(DESIGN_NAME).odb) VIEW_SPEF=$(abspath $(ECO1_VIEWS)/$(DESIGN_NAME)_$(1).spef) \
	  VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" FLOW_OUT=$(abspath $(ECO1_VIEWS)) DESIGN_NAME=$(DESIGN_NAME) \
	  $(call run_layout_script,flow/timing_view.tcl,$(ECO1_VIEWS)/timing_view_$(1).log)

endef

.PHONY: eco1-views eco1-release-views eco1-release-sums eco1-readme-image
eco1-views: $(ECO1_VIEWS_STAMP)

$(ECO1_VIEWS_STAMP): | $(ECO1_LAYOUT_STAMP)
	rm -rf $(ECO1_VIEWS) && mkdir -p $(ECO1_VIEWS)
	$(call eco_extract,$(ECO1_LAYOUT)/$(DESIGN_NAME).def,$(ECO1_VIEWS))
	mv $(ECO1_VIEWS)/slow.spef $(ECO1_VIEWS)/$(DESIGN_NAME)_slow.spef
	mv $(ECO1_VIEWS)/fast.spef $(ECO1_VIEWS)/$(DESIGN_NAME)_fast.spef
	for mode in $(VIEW_MODES); do \
	  FLOW_DB=$(abspath $(ECO1_LAYOUT)/$(DESIGN_NAME).odb) FLOW_SPEF=$(abspath $(ECO1_VIEWS)/$(DESIGN_NAME)_slow.spef) \
	    VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_MODE=$$mode VIEW_SDC=$(abspath constraints)/$$mode.sdc \
	    FLOW_OUT=$(abspath $(ECO1_VIEWS)) DESIGN_NAME=$(DESIGN_NAME) \
	    $(call run_layout_script,flow/handoff.tcl,$(ECO1_VIEWS)/handoff_$$mode.log) || exit 1; \
	done
	cp $(ECO1_LAYOUT)/$(DESIGN_NAME).v $(ECO1_VIEWS)/$(DESIGN_NAME).v
	awk '/^set_driving_cell/ {skip = 1} !skip {print} {if (!/\\$$/) skip = 0}' \
	  $(ECO1_VIEWS)/$(DESIGN_NAME)_func.sdc | cat - flow/model_exceptions.sdc eco/model_exceptions.sdc \
	  > $(ECO1_VIEWS)/timing_model.sdc
	$(foreach corner,slow fast,$(call eco1_timing_view,$(corner)))
	sed -i '1s/written by make views/written by make eco1-views/' $(addprefix $(ECO1_VIEWS)/,$(RELEASE_VIEWS))
	mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/views-* && touch $@

# The views are committed in views/1.1, beside release 1.0's
eco1-release-views: $(ECO1_VIEWS_STAMP)
	mkdir -p views/1.1
	cp $(addprefix $(ECO1_VIEWS)/,$(RELEASE_VIEWS)) views/1.1/

# The README's picture, of the shipped layout
eco1-readme-image: $(ECO1_LAYOUT_STAMP)
	convert $(ECO1_LAYOUT)/$(DESIGN_NAME).png -resize 480x -colors 64 doc/images/bch_decoder.png

# Sums of the GDS, netlist and SPEF of release 1.1, without their build dates
eco1-release-sums: $(ECO1_VIEWS_STAMP)
	@python3 scripts/release_sums.py --gds $(ECO1_LAYOUT)/$(DESIGN_NAME).gds --netlist $(ECO1_VIEWS)/$(DESIGN_NAME).v \
	  --spef $(ECO1_VIEWS)/$(DESIGN_NAME)_slow.spef $(ECO1_VIEWS)/$(DESIGN_NAME)_fast.spef

# Own checks on the ECO's layout and sources
# The checks of scripts/ run again with the ECO's netlist, parasitics, views and RTL in place of
# release 1.0's.
ECO1_CHECK_VARS = SCAN_NETLIST=$(ECO1_LAYOUT)/$(DESIGN_NAME).v SCAN_REPORT=$(ECO1_LAYOUT)/scan_chains.rpt \
  POWER_NETLIST=$(ECO1_LAYOUT)/$(DESIGN_NAME).v POWER_SDC=$(ECO1_LAYOUT)/$(DESIGN_NAME).sdc \
  POWER_SPEF=$(ECO1_LAYOUT)/$(DESIGN_NAME).spef POWER_BUILD=build/power/eco1 \
  VIEWS_DIR=$(ECO1_VIEWS) MODEL_CHECK_DIR=build/model_check/eco1 MODEL_CHECK_OPTIONS=--layout-only=rst_n:hclk \
  PATHS_LAYOUT=$(ECO1_LAYOUT) PATHS_OUT=build/paths/eco1 \
  MTBF_NETLIST=$(ECO1_LAYOUT)/$(DESIGN_NAME).v MTBF_SPEF=$(ECO1_LAYOUT)/$(DESIGN_NAME).spef MTBF_BUILD=build/mtbf/eco1 \
  MTBF_OPTIONS="--reset-synchronizer rst_n u_cdc_config.u_core_reset_sync.u_sync hclk" \
  XCHECK_BUILD=build/xcheck/eco1 DESIGN_FILES="$(ECO1_RTL_FILES)" \
  LINT_BUILD=build/lint/eco1 SCAN_BUILD=build/scan/eco1 MODEL_CHECK_VIEWS=
ECO1_OWN_CHECKS = eco1-lint scan-shift scan-shift-broken xcheck idle-power idle-power-bad \
  model-check model-check-bad worst-paths worst-paths-bad mtbf mtbf-bad \
  eco1-equivalence eco1-equivalence-bad eco1-unit eco1-crossing eco1-crossing-bad

.PHONY: eco1-lint eco1-own-checks eco1-signoff

eco1-lint: $(ECO1_SOURCE_STAMP)
	mkdir -p $(LINT_BUILD)/eco1
	python3 -c 'import json; d = json.load(open("eco/design.json")); print("--top-module", d["top"]); \
	  [print(f) for f in d["files"]]' > $(LINT_BUILD)/eco1/files.f
	$(call lint_run,$(LINT_BUILD)/eco1/files.f)

eco1-own-checks: $(ECO1_VIEWS_STAMP)
	$(MAKE) --no-print-directory -j1 $(ECO1_OWN_CHECKS) $(ECO1_CHECK_VARS)

# The ECO's whole sign-off, then the own checks on its layout
eco1-signoff: $(ECO1_VIEWS_STAMP)
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bch_decoder_eco1
	$(MAKE) --no-print-directory eco1-own-checks

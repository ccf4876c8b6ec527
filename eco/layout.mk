# Functional ECO 1 on the release layout
#
# The patched sources are synthesized as the release was, and the registers that the patch
# changes are rebuilt in the release's routed database from that netlist. The timing ECO of
# flow/flow.mk then runs on the result. Stamps are content hashes, as in flow/flow.mk.

ECO1_SRC ?= build/eco1/src
ECO1_BUILD ?= build/eco1
ECO1_STAMPS = $(ECO1_BUILD)/stamps
ECO1_RTL = $(wildcard $(ECO1_SRC)/rtl/bch_pkg.sv) \
  $(filter-out $(ECO1_SRC)/rtl/bch_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_NETLIST = $(ECO1_BUILD)/synth/$(DESIGN_NAME).v
ECO1_FUNCTIONAL = $(ECO1_BUILD)/functional
ECO1_LAYOUT = $(ECO1_BUILD)/layout

# The patched copy under build/ may not exist yet when make reads this file, so its sources
# are known by the hash of the copy's own inputs. Sources from another folder are hashed as
# they are.
ifeq ($(ECO1_SRC)$(if $(ECO1_SOURCE_HASH),,none),$(ECO1_BUILD)/src)
ECO1_RTL_HASH := $(ECO1_RTL_SOURCE_HASH)
ECO1_RTL_STAMP := $(ECO1_SOURCE_STAMP)
else
ECO1_RTL_HASH := $(call stage_hash,$(notdir $(ECO1_RTL)),$(ECO1_RTL))
ECO1_RTL_STAMP :=
endif
ECO1_SYNTH_HASH := $(call stage_hash,$(ECO1_RTL_HASH) $(FLOW_SDC) $(SYNTH_TOOL_OPTIONS),\
  $(FLOW_SDC) tools/synth.tcl)
ECO1_SYNTH_STAMP = $(ECO1_STAMPS)/synth-$(ECO1_SYNTH_HASH)
$(call stamp_if,$(ECO1_SYNTH_STAMP),$(ECO1_NETLIST))

# Synthesis of the patched sources
$(ECO1_SYNTH_STAMP): | $(ECO1_RTL_STAMP)
	test -f $(ECO1_SRC)/rtl/bch_decoder.sv || (echo "No patched sources in $(ECO1_SRC)/rtl"; false)
	$(call run_synthesis,$(ECO1_NETLIST),$(ECO1_BUILD)/synth,$(FLOW_SDC),$(ECO1_RTL))
	mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/synth-* && touch $@

# Functional ECO on the release layout, then the timing ECO
# The release layout is the timing ECO's database of flow/flow.mk. The patch is computed from
# its netlist and the patched synthesis, and the layout script applies it. run_eco of
# flow/flow.mk then repairs and reports every mode at both corners, as for the release.
ECO1_SCRIPTS = flow/functional_eco_cones.py flow/functional_eco.tcl flow/functional_eco_report.py
ECO1_LAYOUT_HASH := $(call stage_hash,$(ECO1_SYNTH_HASH) $(ECO_HASH) $(LAYOUT_TOOL_OPTIONS) $(FLOW_THREADS),\
  $(ECO1_SCRIPTS) $(ECO_SCRIPTS) $(wildcard constraints/*.sdc))
ECO1_LAYOUT_STAMP = $(ECO1_STAMPS)/layout-$(ECO1_LAYOUT_HASH)
$(call stamp_if,$(ECO1_LAYOUT_STAMP),$(ECO1_LAYOUT)/$(DESIGN_NAME).gds)

$(ECO1_LAYOUT_STAMP): | $(ECO_STAMP) $(ECO1_SYNTH_STAMP)
	rm -rf $(ECO1_FUNCTIONAL) && mkdir -p $(ECO1_FUNCTIONAL)
	python3 flow/functional_eco_cones.py --release $(ECO_DIR)/$(DESIGN_NAME).v --new $(ECO1_NETLIST) \
	  --liberty $(VIEW_LIBS_slow) --patch $(ECO1_FUNCTIONAL)/patch.tcl --summary $(ECO1_FUNCTIONAL)/patch.rpt
	ECO1_DB=$(abspath $(ECO_DIR)/$(DESIGN_NAME).odb) ECO1_PATCH=$(abspath $(ECO1_FUNCTIONAL)/patch.tcl) \
	  ECO1_SCAN_REPORT=$(abspath $(ORFS_REPORTS)/scan_chains.rpt) ECO1_OUT=$(abspath $(ECO1_FUNCTIONAL)) \
	  DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_layout_script,flow/functional_eco.tcl,$(ECO1_FUNCTIONAL)/functional_eco.log)
	python3 flow/functional_eco_cones.py --check --release $(ECO1_FUNCTIONAL)/$(DESIGN_NAME).v --new $(ECO1_NETLIST) \
	  --liberty $(VIEW_LIBS_slow) > $(ECO1_FUNCTIONAL)/check.log 2>&1 || (tail -20 $(ECO1_FUNCTIONAL)/check.log; false)
	cp $(ECO_DIR)/$(DESIGN_NAME).sdc $(ECO1_FUNCTIONAL)/$(DESIGN_NAME).sdc
	$(call run_eco,$(ECO1_FUNCTIONAL),$(ECO1_LAYOUT),$(ECO_MODES))
	cp $(ECO1_FUNCTIONAL)/scan_chains.rpt $(ECO1_LAYOUT)/scan_chains.rpt
	python3 flow/functional_eco_report.py --release $(ECO_DIR) --functional $(ECO1_FUNCTIONAL) \
	  --layout $(ECO1_LAYOUT) --release-scan $(ORFS_REPORTS)/scan_chains.rpt \
	  --design $(DESIGN_NAME) --out $(ECO1_LAYOUT)/eco1_changes.rpt
	mkdir -p $(ECO1_STAMPS) && rm -f $(ECO1_STAMPS)/layout-* && touch $@

.PHONY: eco1-synth eco1-layout
eco1-synth: $(ECO1_SYNTH_STAMP)
eco1-layout: $(ECO1_LAYOUT_STAMP)

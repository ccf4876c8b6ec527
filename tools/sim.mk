# Simulator commands of the four-state reset check

POPPY ?= poppy
XCHECK_BUILD ?= build/xcheck
XCHECK_SEED ?= 1
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/gatesim/sg13g2_slgcp_1.v \
  scripts/gatesim/sg13g2_mux2_2.v
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(1): folder, $(2): RTL files
xcheck_files = mkdir -p $(1) && printf '%s\n' -DFUNCTIONAL $(2) $(XCHECK_MODELS) tests/xcheck/xcheck_tb.sv > $(1)/files.f
xcheck_sim = $(POPPY) sim -f $(1)/files.f --top xcheck_tb --seed $(XCHECK_SEED) > $(1)/xcheck.log 2>&1
xcheck_show = grep -E 'XCHECK|rror' $(1)/xcheck.log | head -12

.PHONY: xcheck xcheck-bad

xcheck:
	$(call xcheck_files,$(XCHECK_BUILD)/rtl,$(DESIGN_FILES))
	$(call xcheck_sim,$(XCHECK_BUILD)/rtl) || ($(call xcheck_show,$(XCHECK_BUILD)/rtl); false)
	$(call xcheck_show,$(XCHECK_BUILD)/rtl)

# A copy whose irq flop has lost its reset must fail on irq
# The copy is of the sources under check, so each release's RTL gets its own bad input.
XCHECK_BAD_FILES = $(addprefix $(XCHECK_BUILD)/bad/rtl/,$(notdir $(DESIGN_FILES)))

xcheck-bad:
	rm -rf $(XCHECK_BUILD)/bad && mkdir -p $(XCHECK_BUILD)/bad/rtl
	cp $(DESIGN_FILES) $(XCHECK_BUILD)/bad/rtl/
	test "$$(grep -c "^ *irq <= 1'b0;$$" $(XCHECK_BUILD)/bad/rtl/bch_regs.sv)" = 1
	sed -i "/^ *irq <= 1'b0;$$/d" $(XCHECK_BUILD)/bad/rtl/bch_regs.sv
	$(call xcheck_files,$(XCHECK_BUILD)/bad,$(XCHECK_BAD_FILES))
	! $(call xcheck_sim,$(XCHECK_BUILD)/bad)
	$(call xcheck_show,$(XCHECK_BUILD)/bad)
	grep -q 'XCHECK irq is' $(XCHECK_BUILD)/bad/xcheck.log

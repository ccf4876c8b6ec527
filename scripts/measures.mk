# Placement measures of a layout, and their limits

MEASURES_DEF ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).def
MEASURES_OUT ?= build/measures/$(notdir $(patsubst %/,%,$(dir $(MEASURES_DEF))))
MEASURES_THREADS ?= 4
MEASURES_MAX_READ_UM ?=
MEASURES_MAX_OUTPUT_UM ?=
MEASURES_MAX_WAKE_UM ?=

.PHONY: layout-measures layout-measures-bad

# $(1): layout, $(2): output folder, $(3), $(4), $(5): read, output and wake limits, each empty
# for none
define layout_measures_run
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) FLOW_DEF=$(abspath $(1)) \
	  MEASURES_REPORT=$(abspath $(2))/measures.txt MEASURES_MAX_READ_UM=$(strip $(3)) \
	  MEASURES_MAX_OUTPUT_UM=$(strip $(4)) MEASURES_MAX_WAKE_UM=$(strip $(5)) \
	  openroad -threads $(MEASURES_THREADS) -exit -no_splash scripts/layout_measures.tcl \
	  > $(2)/measures.log 2>&1
endef

layout-measures:
	test -f $(MEASURES_DEF) || (echo "layout-measures: no layout $(MEASURES_DEF)"; false)
	mkdir -p $(MEASURES_OUT)
	$(call layout_measures_run,$(MEASURES_DEF),$(MEASURES_OUT),\
	  $(MEASURES_MAX_READ_UM),$(MEASURES_MAX_OUTPUT_UM),$(MEASURES_MAX_WAKE_UM)) \
	  || (grep -v '^\[INFO' $(MEASURES_OUT)/measures.log | tail -20; false)
	grep -v '^\[INFO' $(MEASURES_OUT)/measures.log

# Release 2.0's buffer 0 read registers sit up to 1.5 mm from their SRAM, so the check must fail
# there. An error instead of a miss leaves no FAIL line and fails this target.
MEASURES_BAD_DEF = build/p8/flow/eco/$(DESIGN_NAME).def
MEASURES_BAD_OUT = build/measures/bad

layout-measures-bad:
	test -f $(MEASURES_BAD_DEF) || (echo "layout-measures-bad: no layout $(MEASURES_BAD_DEF)"; false)
	mkdir -p $(MEASURES_BAD_OUT)
	! $(call layout_measures_run,$(MEASURES_BAD_DEF),$(MEASURES_BAD_OUT),300,150,1200)
	grep '^MISS' $(MEASURES_BAD_OUT)/measures.log | head -5
	grep '^MEASURES FAIL' $(MEASURES_BAD_OUT)/measures.log

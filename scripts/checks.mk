# Scan shift and idle power on the layout's netlists

DESIGN_NAME ?= bch_decoder
FLOW_BUILD ?= build/flow
SCAN_NETLIST ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).v
SCAN_REPORT ?= $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/scan_chains.rpt
POWER_NETLIST ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).v
POWER_SDC ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).sdc
POWER_SPEF ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).spef
POWER_BUILD ?= build/power
SCAN_BUILD ?= build/scan

.PHONY: scan-shift scan-shift-broken idle-power idle-power-bad

scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_BUILD) $(SCAN_OPTIONS)

# A copy with scan_in[2] and scan_in[6] exchanged must fail on exactly those two chains
scan-shift-broken:
	mkdir -p $(SCAN_BUILD)
	! python3 scripts/scan_shift/scan_shift.py $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_BUILD) \
	  $(SCAN_OPTIONS) --swap-inputs 2 6 > $(SCAN_BUILD)/swap.log 2>&1
	cat $(SCAN_BUILD)/swap.log
	grep -q '^chain 2 .*: fail' $(SCAN_BUILD)/swap.log
	grep -q '^chain 6 .*: fail' $(SCAN_BUILD)/swap.log
	grep -q '^scan: 6 passed, 2 failed$$' $(SCAN_BUILD)/swap.log

idle-power:
	python3 scripts/idle_power.py $(POWER_NETLIST) --sdc $(POWER_SDC) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --out $(POWER_BUILD)

# The busy window given as the idle one must fail the ratio
idle-power-bad:
	mkdir -p $(POWER_BUILD)/bad
	python3 -c 'import sys, re; f = dict(re.findall(r"^FIGURE (busy_\w+) (\d+)$$", open(sys.argv[1]).read(), re.M)); \
	  print(f["busy_start_ns"], f["busy_end_ns"], f["busy_start_ns"], f["busy_end_ns"])' \
	  $(POWER_BUILD)/workload.log > $(POWER_BUILD)/bad/windows
	! python3 scripts/idle_power.py $(POWER_NETLIST) --sdc $(POWER_SDC) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --out $(POWER_BUILD)/bad --obj $(POWER_BUILD)/obj \
	  --windows $$(cat $(POWER_BUILD)/bad/windows) > $(POWER_BUILD)/bad/power.log 2>&1
	cat $(POWER_BUILD)/bad/power.log
	grep -q '^idle_power: idle power is 100.00 % of busy power$$' $(POWER_BUILD)/bad/power.log

# Event hold register against the core reset
EVENT_LIBS = --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
event_hold_check = python3 scripts/event_hold_check.py --design design.json $(EVENT_LIBS) \
  --reset core_rst_n --hold 'u_cdc_event.hold_*'

.PHONY: event-hold event-hold-bad
event-hold:
	$(event_hold_check)

# Event fields taken from flops that the core reset clears must fail on exactly those flops
event-hold-bad:
	rm -rf build/event_hold && mkdir -p build/event_hold
	cp -r rtl build/event_hold/
	patch -s -d build/event_hold -p1 < tests/cases/event_hold_bad.patch
	! $(event_hold_check) --rtl-root build/event_hold > build/event_hold/check.log 2>&1
	cat build/event_hold/check.log
	grep -q '^EVENT HOLD CHECK FAIL: 4 flops cleared by core_rst_n reach the hold register' build/event_hold/check.log

# Lint of the RTL against the waivers in tests/lint
LINT_BUILD ?= build/lint
LINT_WAIVERS = tests/lint/waivers.vlt
LINT_CELLS = $(sort $(wildcard tests/lint/cells/*.sv))
# $(1): command file, $(2): prefix of the paths in design.json (the folder of a copy, or empty)
lint_files = mkdir -p $(dir $(1)) && python3 -c 'import json, sys; d = json.load(open("design.json")); \
  print("--top-module", d["top"]); [print("+incdir+" + sys.argv[1] + i) for i in d["inc"]]; \
  [print(sys.argv[1] + f) for f in d["files"]]' '$(2)' > $(1)
lint_run = verilator --lint-only -Wall $(LINT_WAIVERS) $(LINT_CELLS) -f $(1)

.PHONY: lint lint-bad
lint:
	$(call lint_files,$(LINT_BUILD)/files.f,)
	$(call lint_run,$(LINT_BUILD)/files.f)

# A copy with the middle rest chunk of the syndrome unit sliced too wide must fail on that one line
lint-bad:
	rm -rf $(LINT_BUILD)/bad && mkdir -p $(LINT_BUILD)/bad
	cp -r rtl $(LINT_BUILD)/bad/
	patch -s -d $(LINT_BUILD)/bad -p1 < tests/cases/lint_bad.patch
	$(call lint_files,$(LINT_BUILD)/bad/files.f,$(LINT_BUILD)/bad/)
	! $(call lint_run,$(LINT_BUILD)/bad/files.f) > $(LINT_BUILD)/bad/lint.log 2>&1
	cat $(LINT_BUILD)/bad/lint.log
	test "$$(grep -c '^%Warning-' $(LINT_BUILD)/bad/lint.log)" = 1
	grep -q '^%Warning-WIDTHTRUNC: $(LINT_BUILD)/bad/rtl/bch_syndrome.sv:[0-9]*:[0-9]*: ' $(LINT_BUILD)/bad/lint.log
	grep -q 'rest_chunk = result_rest\[8:4\];' $(LINT_BUILD)/bad/lint.log

# Synchronizer MTBF from transistor-level runs of the synchronizer flop

DESIGN_NAME ?= bch_decoder
FLOW_BUILD ?= build/flow
MTBF_NETLIST ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).v
MTBF_SPEF ?= $(FLOW_BUILD)/eco/$(DESIGN_NAME).spef
MTBF_BUILD ?= build/mtbf
MTBF_JOBS ?= 2

.PHONY: mtbf mtbf-bad

mtbf:
	python3 scripts/mtbf/synchronizer_mtbf.py --netlist $(MTBF_NETLIST) --spef $(MTBF_SPEF) \
	  --out $(MTBF_BUILD) --jobs $(MTBF_JOBS) $(MTBF_OPTIONS)

# A model section that the kit does not have must stop the run at the first deck
mtbf-bad:
	mkdir -p $(MTBF_BUILD)/bad
	! python3 scripts/mtbf/synchronizer_mtbf.py --netlist $(MTBF_NETLIST) --spef $(MTBF_SPEF) \
	  --out $(MTBF_BUILD)/bad --models mos_none > $(MTBF_BUILD)/bad/mtbf.log 2>&1
	cat $(MTBF_BUILD)/bad/mtbf.log
	grep -q '^mtbf: ngspice' $(MTBF_BUILD)/bad/mtbf.log

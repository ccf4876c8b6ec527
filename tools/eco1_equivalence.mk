# Equivalence of ECO 1's routed netlist with the patched RTL (eqcheck), and of release 1.0's
# routed netlist with it, which must fail

ECO1_EQCHECK = $(ECO1_BUILD)/eqcheck
ECO1_EQCHECK_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_EQCHECK_SRAM = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# $(1): folder, $(2): routed netlist
define eco1_eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) --lib $(ECO1_EQCHECK_LIB) --lib $(ECO1_EQCHECK_SRAM) \
	  --remove-port scan_out --ignore-assertions -o $(1)/in/ref.v $(ECO1_RTL_FILES)
	sed -e 's/\bscan_out,//; s/^\( *\)output \(\[7:0\]\) scan_out;/\1wire \2 scan_out;/' $(2) > $(1)/in/net.v
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e 's|@LIB@|$(ECO1_EQCHECK_LIB)|' -e 's|@SRAM@|$(ECO1_EQCHECK_SRAM)|' \
	  -e 's|@HINTS@|$(abspath $(ECO1_BUILD)/synth/stages)|' tools/eqcheck.yaml > $(1)/job.yaml
endef
eco1_eqcheck_run = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1

.PHONY: eco1-equivalence eco1-equivalence-bad

eco1-equivalence: eco1-layout
	$(call eco1_eqcheck_job,$(ECO1_EQCHECK)/eco,$(ECO1_BUILD)/layout/$(DESIGN_NAME).v)
	$(call eco1_eqcheck_run,$(ECO1_EQCHECK)/eco) || (tail -20 $(ECO1_EQCHECK)/eco/eqcheck.log; false)
	grep 'Verdict' $(ECO1_EQCHECK)/eco/eqcheck.log

# Release 1.0's netlist must be found different from the patched RTL, not merely left undecided
eco1-equivalence-bad: eco1-layout
	$(call eco1_eqcheck_job,$(ECO1_EQCHECK)/release-1.0,$(ECO_DIR)/$(DESIGN_NAME).v)
	! ($(call eco1_eqcheck_run,$(ECO1_EQCHECK)/release-1.0))
	grep -E 'Found difference|Verdict' $(ECO1_EQCHECK)/release-1.0/eqcheck.log
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO1_EQCHECK)/release-1.0/eqcheck.log

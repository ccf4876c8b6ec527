# Equivalence of release 2.0's routed netlist with its RTL (eqcheck), and of release 1.1's routed
# netlist with it, which must fail

P8_EQCHECK = $(P8_BUILD)/eqcheck

# $(1): folder, $(2): routed netlist
define p8_eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) --lib $(ECO1_EQCHECK_LIB) --lib $(ECO1_EQCHECK_SRAM) \
	  --remove-port scan_out --ignore-assertions -o $(1)/in/ref.v $(P8_RTL_FILES)
	sed -e 's/\bscan_out,//; s/^\( *\)output \(\[7:0\]\) scan_out;/\1wire \2 scan_out;/' $(2) > $(1)/in/net.v
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e 's|@LIB@|$(ECO1_EQCHECK_LIB)|' -e 's|@SRAM@|$(ECO1_EQCHECK_SRAM)|' \
	  -e 's|@HINTS@|$(abspath $(P8_BUILD)/flow/synth/stages)|' tools/eqcheck.yaml > $(1)/job.yaml
endef

.PHONY: p8-equivalence p8-equivalence-bad

p8-equivalence: p8-views
	$(call p8_eqcheck_job,$(P8_EQCHECK)/final,$(P8_LAYOUT)/$(DESIGN_NAME).v)
	$(call eco1_eqcheck_run,$(P8_EQCHECK)/final) || (tail -20 $(P8_EQCHECK)/final/eqcheck.log; false)
	grep 'Verdict' $(P8_EQCHECK)/final/eqcheck.log

# Release 1.1's netlist (P = 4) must be found different from the P = 8 RTL, not merely left undecided
p8-equivalence-bad: p8-views eco1-layout
	$(call p8_eqcheck_job,$(P8_EQCHECK)/release-1.1,$(ECO1_BUILD)/layout/$(DESIGN_NAME).v)
	! ($(call eco1_eqcheck_run,$(P8_EQCHECK)/release-1.1))
	grep -E 'Found difference|Verdict' $(P8_EQCHECK)/release-1.1/eqcheck.log
	grep -q 'Verdict: NOT-EQUIVALENT' $(P8_EQCHECK)/release-1.1/eqcheck.log

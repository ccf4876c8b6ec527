# Equivalence of release 2.1's routed netlist with its RTL (eqcheck), and of release 1.1's routed
# netlist with it, which must fail

SPARES_EQCHECK = $(SPARES_BUILD)/eqcheck

.PHONY: spares-equivalence spares-equivalence-bad

spares-equivalence: spares-views
	$(call p8_eqcheck_job,$(SPARES_EQCHECK)/final,$(SPARES_LAYOUT)/$(DESIGN_NAME).v)
	$(call eco1_eqcheck_run,$(SPARES_EQCHECK)/final) || (tail -20 $(SPARES_EQCHECK)/final/eqcheck.log; false)
	grep 'Verdict' $(SPARES_EQCHECK)/final/eqcheck.log

spares-equivalence-bad: spares-views eco1-layout
	$(call p8_eqcheck_job,$(SPARES_EQCHECK)/release-1.1,$(ECO1_BUILD)/layout/$(DESIGN_NAME).v)
	! ($(call eco1_eqcheck_run,$(SPARES_EQCHECK)/release-1.1))
	grep -E 'Found difference|Verdict' $(SPARES_EQCHECK)/release-1.1/eqcheck.log
	grep -q 'Verdict: NOT-EQUIVALENT' $(SPARES_EQCHECK)/release-1.1/eqcheck.log

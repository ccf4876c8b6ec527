# Release of the hand-off views, and the check of the Liberty models against the layout

RELEASE_DIR ?= views
RELEASE_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib \
  $(VIEW_MODES:%=$(DESIGN_NAME)_%.sdc)
MODEL_CHECK_DIR ?= build/model_check
MODEL_CHECK_SDC ?= scripts/model_check.sdc

.PHONY: release-views release-sums model-check model-check-bad

# Each view starts with the line that names its generator, so the copies keep it
release-views: $(VIEWS_STAMP)
	mkdir -p $(RELEASE_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASE_VIEWS)) $(RELEASE_DIR)/

# The GDS, netlist and parasitics stay build products, named by their sums in the release notes.
# The GDS and SPEF carry the date of each build, which the sums leave out.
release-sums: $(VIEWS_STAMP)
	@python3 scripts/release_sums.py --gds $(VIEWS_FROM)/$(DESIGN_NAME).gds --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef

# Model check
# The layout is timed flat from the hand-off netlist and SPEF, and the model as the one cell of
# a wrapper, with the same port budgets at the same corner. The tolerance of 15 ps covers the
# model's table interpolation. An input's net is one lumped pin capacitance in the model, so its
# tolerance grows with the square of that capacitance, by 100 ps at 0.2 pF.
MODEL_CHECK_TOLERANCE = --base-tolerance 0.015 --tolerance-per-pf2 2.5

# $(1): corner, $(2): Liberty model, $(3): folder
define model_check_sessions
	mkdir -p $(3)
	python3 scripts/model_check.py wrapper --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --top $(DESIGN_NAME) \
	  --wrapper-top $(DESIGN_NAME)_wrapper --instance u_macro --out $(3)/wrapper.v
	CHECK_SIDE=layout CHECK_LIBS="$(VIEW_LIBS_$(1))" CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
	  CHECK_TOP=$(DESIGN_NAME) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef \
	  CHECK_SDC=$(MODEL_CHECK_SDC) CHECK_OFFSETS=$(3)/offsets.tcl CHECK_REPORT=$(3)/layout.rpt \
	  $(call run_layout_script,scripts/model_check.tcl,$(3)/layout.log)
	CHECK_SIDE=model CHECK_LIBS="$(firstword $(VIEW_LIBS_$(1))) $(2)" CHECK_NETLIST=$(3)/wrapper.v \
	  CHECK_TOP=$(DESIGN_NAME)_wrapper CHECK_SDC=$(MODEL_CHECK_SDC) CHECK_OFFSETS=$(3)/offsets.tcl \
	  CHECK_REPORT=$(3)/model.rpt $(call run_layout_script,scripts/model_check.tcl,$(3)/model.log)
endef
model_check_compare = python3 scripts/model_check.py compare --layout $(1)/layout.rpt --model $(1)/model.rpt \
  $(MODEL_CHECK_TOLERANCE) $(MODEL_CHECK_OPTIONS)

# The views under check, release 1.0's unless the caller names others (and builds them first)
MODEL_CHECK_VIEWS ?= $(VIEWS_STAMP)

model-check: $(MODEL_CHECK_VIEWS)
	rm -rf $(MODEL_CHECK_DIR)/slow $(MODEL_CHECK_DIR)/fast
	$(call model_check_sessions,slow,$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib,$(MODEL_CHECK_DIR)/slow)
	$(call model_check_compare,$(MODEL_CHECK_DIR)/slow)
	$(call model_check_sessions,fast,$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib,$(MODEL_CHECK_DIR)/fast)
	$(call model_check_compare,$(MODEL_CHECK_DIR)/fast)

# The fast model against the slow layout must fail
model-check-bad: $(MODEL_CHECK_VIEWS)
	rm -rf $(MODEL_CHECK_DIR)/bad
	$(call model_check_sessions,slow,$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib,$(MODEL_CHECK_DIR)/bad)
	! $(call model_check_compare,$(MODEL_CHECK_DIR)/bad) > $(MODEL_CHECK_DIR)/bad/compare.log 2>&1
	cat $(MODEL_CHECK_DIR)/bad/compare.log
	grep -q '^MODEL CHECK FAIL: [0-9]* mismatches' $(MODEL_CHECK_DIR)/bad/compare.log

# Kwango-BCH decoder: model, testbench, layout and sign-off

SHELL := bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/sim.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/paths.mk
include scripts/measures.mk
include scripts/mtbf.mk
include eco/eco.mk
include p8/p8.mk
include spares/spares.mk
include tools/units.mk
include tools/eco1_equivalence.mk
include tools/p8_equivalence.mk
include tools/spares_equivalence.mk

CONFIG := signoff/bch_decoder.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: help test model-test cases bench unit mutants coverage early signoff readme-image

help:
	@echo "make test          checks that continuous integration runs"
	@echo "make model-test    reference model self-test"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make lint          Verilator lint of the RTL against the written waivers"
	@echo "make bench         lock, design and testbench checks of the sign-off"
	@echo "make unit          unit testbenches of the solver, Chien array, syndrome unit, crossings and registers"
	@echo "make coverage      the sign-off's line and branch coverage of the testbench"
	@echo "make place         synthesis, floorplan and placement"
	@echo "make early         sign-off early check on the placed layout"
	@echo "make event-hold    no flop that the core reset clears feeds the event hold register"
	@echo "make xcheck        four-state check that no control output is unknown after reset"
	@echo "make scan-shift    shift a pattern through every scan chain of the routed netlist"
	@echo "make idle-power    idle against busy standard-cell power on the routed netlist"
	@echo "make eco           timing ECO on the routed database, every mode at slow and fast"
	@echo "make eco-tight     the same ECO on tightened functional constraints (tests/cases/eco_tight)"
	@echo "make model-check   Liberty models against flat timing of the layout, both corners"
	@echo "make release-views copy the LEF, Liberty and SDC views into views/"
	@echo "make release-sums  SHA-256 of the GDS, netlist and SPEF of the release"
	@echo "make worst-paths   worst three paths of each class at the sign-off corners"
	@echo "make unit-image    placement picture with the units in colours, and heat-maps"
	@echo "make mtbf          synchronizer MTBF from ngspice runs of the flop at the slow corner"
	@echo "make eco1-source   patched copy of the sources for ECO 1 (release 1.1)"
	@echo "make eco1-bench    lock, design and testbench checks of ECO 1"
	@echo "make eco1-crossing the crossing tests of ECO 1; eco1-crossing-bad runs them on release 1.0"
	@echo "make eco1-layout   ECO 1 on release 1.0's routed layout, then the timing ECO"
	@echo "make eco1-views    hand-off views of release 1.1; eco1-release-views copies them to views/1.1"
	@echo "make eco1-signoff  the whole sign-off of ECO 1 and the own checks on its layout"
	@echo "make p8-source     release 2.0's sources: release 1.1's patched copy at P = 8"
	@echo "make p8-bench      lock, design and testbench checks of release 2.0"
	@echo "make p8-place      release 2.0's synthesis, floorplan and placement (p8-early, p8-check-floorplan)"
	@echo "make p8-views      release 2.0's layout to GDS, timing ECO and hand-off views"
	@echo "make p8-unit-cells cells by unit from a synthesis that keeps the units (P = 8)"
	@echo "make p8-input-cap  input pin capacitance of release 2.0's views against its bounds"
	@echo "make p8-signoff    the whole sign-off of release 2.0 and the own checks on its layout"
	@echo "make spares-place  release 2.1's floorplan and placement from release 2.0's netlist"
	@echo "make spares-views  release 2.1's layout with spares and decap, timing ECO and hand-off views"
	@echo "make spares-measures registers at their pins, wake terms, buses and spares of release 2.1"
	@echo "make spares-trial  metal-only trial of a spare cell on a copy of release 2.1's database"
	@echo "make spares-signoff the whole sign-off of release 2.1 and the own checks on its layout"
	@echo "make signoff       every release to GDS, the whole sign-off and the own checks of each"

# Reference model
model-test:
	python3 model/test_bch_model.py

cases:
	python3 tests/gen_cases.py

# Testbench and mutants
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Unit testbenches
unit:
	sh tests/unit/run_units.sh
	bash tests/unit/run_control.sh
	bash tests/unit/run_fabric.sh

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps on the placed layout
early: $(PLACE_STAMP)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Continuous integration
# Lock, design and bench of every configuration; coverage, mutants, the flow through global
# placement and its checks on release 2.1, the layout now changing
test: model-test lint lint-bad p8-lint bench eco1-bench p8-bench spares-bench unit p8-unit p8-coverage p8-mutants \
  event-hold event-hold-bad spares-place spares-check-floorplan spares-check-floorplan-bad \
    spares-placed-equivalence spares-early spares-measures-placed

# Every stage to GDS, the whole sign-off, then the project's own checks, each with its bad input
OWN_CHECKS = lint lint-bad event-hold event-hold-bad check-floorplan check-floorplan-bad \
  scan-shift scan-shift-broken xcheck xcheck-bad idle-power idle-power-bad \
  model-check model-check-bad worst-paths worst-paths-bad mtbf mtbf-bad
# Every release to GDS first: release 1.0, ECO 1 (release 1.1) on its layout, release 2.0 and
# release 2.1, at their pinned thread counts (8 for release 1.0, 7 for the others). The
# sign-offs then run three at a time, 5 jobs each, each followed by the own checks of its
# release, which keep their outputs in folders of their own. Four at a time took 46 of the
# machine's 47 GB during their DRC and the kernel stopped one.
.PHONY: signoff-release-1.0 signoff-release-1.1 signoff-release-2.0 signoff-release-2.1
signoff:
	$(MAKE) --no-print-directory views eco1-views p8-views spares-views
	$(MAKE) --no-print-directory -j 3 signoff-release-2.1 signoff-release-2.0 signoff-release-1.0 \
	  signoff-release-1.1 SIGNOFF_JOBS=5

signoff-release-1.0:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bch_decoder
	$(MAKE) --no-print-directory -j1 $(OWN_CHECKS)

signoff-release-1.1:
	$(MAKE) --no-print-directory eco1-signoff

signoff-release-2.0:
	$(MAKE) --no-print-directory p8-signoff

signoff-release-2.1:
	$(MAKE) --no-print-directory spares-signoff

# The README's picture, made from the routed layout's image
readme-image: $(ECO_STAMP)
	convert $(ECO_DIR)/$(DESIGN_NAME).png -resize 480x -colors 64 doc/images/bch_decoder.png
